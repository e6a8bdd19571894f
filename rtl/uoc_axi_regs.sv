// The register unit holds the per-domain configuration and the hit, fill and drop counters of the
// micro-op cache and serves them on an AXI4-Lite port, one write and one read at a time.
// The port side runs on aclk with every input and output registered, and the registers run on clk.
// A write lands at the first core edge after its address and data are both held, and a read samples
// the registers at the first core edge after its address is held.
// Either reset pin drops open transfers at the aclk edge that samples it low and keeps the ready outputs
// low, but only the core reset clears the registers.
module uoc_axi_regs (
  input  logic             clk,
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             s_axi_aresetn,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic [2:0]       s_axi_awprot,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  input  logic [2:0]       s_axi_arprot,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic [7:0]       way_disable,
  output logic             way_disable_flush,
  output logic [16*8-1:0]  dom_allow,
  output logic [16*10-1:0] dom_quota,
  input  logic [16*10-1:0] dom_occupancy,
  input  logic             hit_inc,
  input  logic [3:0]       hit_dom,
  input  logic             fill_inc,
  input  logic [3:0]       fill_dom,
  input  logic             drop_inc,
  input  logic [3:0]       status
);

  localparam logic [31:0] BLOCK_ID = 32'h554F_4301;

  // Tables of 16 words, selected by address bits 11:6
  localparam logic [5:0] TABLE_MISC = 6'h00;
  localparam logic [5:0] TABLE_ALLOW = 6'h04;
  localparam logic [5:0] TABLE_QUOTA = 6'h05;
  localparam logic [5:0] TABLE_OCC = 6'h06;
  localparam logic [5:0] TABLE_HITS = 6'h08;
  localparam logic [5:0] TABLE_FILLS = 6'h09;

  localparam logic [3:0] MISC_ID = 4'd0;
  localparam logic [3:0] MISC_STATUS = 4'd1;
  localparam logic [3:0] MISC_WAY_DISABLE = 4'd2;
  localparam logic [3:0] MISC_DROPS = 4'd3;

  // Port reset
  // The port flops take both reset pins directly. The top registers rst_n at aclk edges only, so the
  // port is reset at the same edge as the core, and a transfer taken at that edge is dropped with it.
  logic port_reset;

  assign port_reset = ~s_axi_aresetn | ~rst_pin_n;

  // Write channel
  logic        aw_full;
  logic        w_full;
  logic        aw_take;
  logic        w_take;
  logic        write_held;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        write_ok;
  logic [9:0]  write_word;
  logic [9:0]  write_data;
  logic [1:0]  write_strobe;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign write_held = aw_full & w_full;

  assign aw_full_next = ~write_held & (aw_full | aw_take);
  assign w_full_next = ~write_held & (w_full | w_take);
  assign bvalid_next = write_held | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end
    else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= ~aw_full_next & ~bvalid_next;
      s_axi_wready <= ~w_full_next & ~bvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take)
      write_word <= s_axi_awaddr[11:2];
    if (w_take) begin
      write_data <= s_axi_wdata[9:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  always_comb begin
    case (write_word[9:4])
      TABLE_MISC: write_ok = write_word[3:0] == MISC_WAY_DISABLE;
      TABLE_ALLOW: write_ok = 1'b1;
      TABLE_QUOTA: write_ok = 1'b1;
      default: write_ok = 1'b0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (port_reset)
      s_axi_bresp[1] <= 1'b0;
    else if (write_held)
      s_axi_bresp[1] <= ~write_ok;
  end

  assign s_axi_bresp[0] = 1'b0;

  // Read channel
  logic        ar_full;
  logic        ar_take;
  logic        ar_full_next;
  logic        rvalid_next;
  logic        read_ok;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] read_sample;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign ar_full_next = ar_take;
  assign rvalid_next = ar_full | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      ar_full <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end
    else begin
      ar_full <= ar_full_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= ~ar_full_next & ~rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take)
      read_word <= s_axi_araddr[11:2];
  end

  always_comb begin
    case (read_word[9:4])
      TABLE_MISC: read_ok = read_word[3:2] == 2'd0;
      TABLE_ALLOW: read_ok = 1'b1;
      TABLE_QUOTA: read_ok = 1'b1;
      TABLE_OCC: read_ok = 1'b1;
      TABLE_HITS: read_ok = 1'b1;
      TABLE_FILLS: read_ok = 1'b1;
      default: read_ok = 1'b0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (ar_full)
      s_axi_rdata <= read_sample;
  end

  always_ff @(posedge aclk) begin
    if (port_reset)
      s_axi_rresp[1] <= 1'b0;
    else if (ar_full)
      s_axi_rresp[1] <= ~read_ok;
  end

  assign s_axi_rresp[0] = 1'b0;

  // Write into the core registers
  // The held write is seen on both core edges of its aclk cycle. It lands on the first, and the
  // second writes the same value again, which changes nothing and raises no second flush. A write is
  // only ever held after an aclk edge that sampled both reset pins high, so it needs no reset term here.
  logic write_way_disable;
  logic write_allow;
  logic write_quota;
  logic [3:0] write_index;

  assign write_index = write_word[3:0];
  assign write_way_disable = write_held & (write_word == {TABLE_MISC, MISC_WAY_DISABLE});
  assign write_allow = write_held & (write_word[9:4] == TABLE_ALLOW);
  assign write_quota = write_held & (write_word[9:4] == TABLE_QUOTA);

  // Configuration
  logic [7:0] allow [16];
  logic [9:0] quota [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_disable <= 8'h00;
      way_disable_flush <= 1'b0;
    end else begin
      if (write_way_disable && write_strobe[0])
        way_disable <= write_data[7:0];
      way_disable_flush <= write_way_disable & write_strobe[0] & (write_data[7:0] != way_disable);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 16; d++) begin
      if (!rst_n) begin
        allow[d] <= 8'hFF;
        quota[d] <= 10'd512;
      end else begin
        if (write_allow && write_index == d[3:0] && write_strobe[0])
          allow[d] <= write_data[7:0];
        if (write_quota && write_index == d[3:0] && write_strobe[0])
          quota[d][7:0] <= write_data[7:0];
        if (write_quota && write_index == d[3:0] && write_strobe[1])
          quota[d][9:8] <= write_data[9:8];
      end
    end
  end

  for (genvar d = 0; d < 16; d++) begin : g_domain
    assign dom_allow[8*d +: 8] = allow[d];
    assign dom_quota[10*d +: 10] = quota[d];
  end

  // Counters
  // The strobes are registered first, so that the 32-bit increments get the whole core cycle
  // whatever logic drives the strobes in the other units.
  logic        hit_strobe;
  logic [3:0]  hit_strobe_dom;
  logic        fill_strobe;
  logic [3:0]  fill_strobe_dom;
  logic        drop_strobe;
  logic [31:0] hits [16];
  logic [31:0] fills [16];
  logic [31:0] drops;

  always_ff @(posedge clk) begin
    hit_strobe <= hit_inc;
    hit_strobe_dom <= hit_dom;
    fill_strobe <= fill_inc;
    fill_strobe_dom <= fill_dom;
    drop_strobe <= drop_inc;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 16; d++) begin
      if (!rst_n) begin
        hits[d] <= 32'd0;
        fills[d] <= 32'd0;
      end else begin
        if (hit_strobe && hit_strobe_dom == d[3:0])
          hits[d] <= hits[d] + 32'd1;
        if (fill_strobe && fill_strobe_dom == d[3:0])
          fills[d] <= fills[d] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drops <= 32'd0;
    else if (drop_strobe)
      drops <= drops + 32'd1;
  end

  // Read sample
  // The sample register loads every core cycle. The aclk edge after the address edge takes what it
  // loaded at the core edge in between, which is the state of the core cycle that began at the address edge.
  logic [3:0] read_index;

  assign read_index = read_word[3:0];

  always_comb begin
    read_value = 32'd0;
    case (read_word[9:4])
      TABLE_MISC: begin
        case (read_index)
          MISC_ID: read_value = BLOCK_ID;
          MISC_STATUS: read_value = {28'd0, status};
          MISC_WAY_DISABLE: read_value = {24'd0, way_disable};
          MISC_DROPS: read_value = drops;
          default: read_value = 32'd0;
        endcase
      end
      TABLE_ALLOW: read_value = {24'd0, allow[read_index]};
      TABLE_QUOTA: read_value = {22'd0, quota[read_index]};
      TABLE_OCC: read_value = {22'd0, dom_occupancy[10*read_index +: 10]};
      TABLE_HITS: read_value = hits[read_index];
      TABLE_FILLS: read_value = fills[read_index];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_sample <= read_value;
  end

  // Checks
  no_ready_in_reset: assert property (@(posedge aclk)
    (s_axi_awready || s_axi_wready || s_axi_arready) |-> rst_n);

endmodule
