// Unit testbench of uoc_axi_regs

module axi_regs_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WAY_DISABLE = 12'h008;
  localparam logic [11:0] ADDR_DROPS = 12'h00C;
  localparam logic [11:0] ADDR_ALLOW = 12'h100;
  localparam logic [11:0] ADDR_QUOTA = 12'h140;
  localparam logic [11:0] ADDR_OCC = 12'h180;
  localparam logic [11:0] ADDR_HITS = 12'h200;
  localparam logic [11:0] ADDR_FILLS = 12'h240;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks
  // aclk is clk through a gate whose enable is latched while clk is low, as the clock-gate cell does.
  // Both edges are made in one step, so that no flop on either clock sees the other's update.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic aclk_en = 1'b0;
  logic gate_open = 1'b0;

  initial begin
    forever begin
      #0.476;
      clk = 1'b1;
      aclk = gate_open;
      #0.476;
      clk = 1'b0;
      aclk = 1'b0;
      gate_open = aclk_en;
    end
  end

  always @(posedge clk) begin
    aclk_en <= ~aclk_en;
  end

  // Resets
  // rst_q_n stands for the top's copy of the rst_n pin, which is taken at aclk edges only.
  logic rst_pin_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  always @(posedge aclk) begin
    rst_q_n <= rst_pin_n;
  end

  // Unit under test
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h000;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h000;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [7:0]   way_disable;
  logic         way_disable_flush;
  logic [127:0] dom_allow;
  logic [159:0] dom_quota;
  logic [159:0] dom_occupancy = 160'd0;
  logic         hit_inc = 1'b0;
  logic [3:0]   hit_dom = 4'd0;
  logic         fill_inc = 1'b0;
  logic [3:0]   fill_dom = 4'd0;
  logic         drop_inc = 1'b0;
  logic [3:0]   status = 4'd0;
  logic         scan_en = 1'b0;

  uoc_axi_regs dut (
    .clk(clk),
    .aclk(aclk),
`ifdef UOC_CLOCK_GATES
    .scan_en(scan_en),
`endif
    .rst_n(rst_q_n),
    .rst_pin_n(rst_pin_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .way_disable(way_disable),
    .way_disable_flush(way_disable_flush),
    .dom_allow(dom_allow),
    .dom_quota(dom_quota),
    .dom_occupancy(dom_occupancy),
    .hit_inc(hit_inc),
    .hit_dom(hit_dom),
    .fill_inc(fill_inc),
    .fill_dom(fill_dom),
    .drop_inc(drop_inc),
    .status(status)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%0t ns: %s", $realtime, what);
  endtask

  // Counter strobes
  logic strobes_on = 1'b0;

  always @(posedge clk) begin
    if (strobes_on) begin
      hit_inc <= 1'($urandom_range(0, 1));
      hit_dom <= 4'($urandom_range(0, 15));
      fill_inc <= 1'($urandom_range(0, 1));
      fill_dom <= 4'($urandom_range(0, 3));
      drop_inc <= 1'($urandom_range(0, 1));
    end else begin
      hit_inc <= 1'b0;
      fill_inc <= 1'b0;
      drop_inc <= 1'b0;
    end
  end

  // Reference model
  // It follows the rules of the register unit cycle by cycle: a strobe counts on the second core
  // edge after its cycle, a write lands on the core edge after the aclk edge that completes it, and
  // a read returns the state of the core cycle that begins at the aclk edge of its address. An aclk
  // edge that samples either reset pin low drops every transfer open at it or taken at it.
  logic        checking = 1'b0;
  logic [7:0]  m_way_disable = 8'h00;
  logic        m_flush = 1'b0;
  logic [7:0]  m_allow [16];
  logic [9:0]  m_quota [16];
  logic [31:0] m_hits [16];
  logic [31:0] m_fills [16];
  logic [31:0] m_drops = 32'd0;
  logic        m_hit_inc = 1'b0;
  logic [3:0]  m_hit_dom = 4'd0;
  logic        m_fill_inc = 1'b0;
  logic [3:0]  m_fill_dom = 4'd0;
  logic        m_drop_inc = 1'b0;

  logic        m_axi_q = 1'b0;
  logic        m_core_q = 1'b0;
  logic        m_aw_got = 1'b0;
  logic        m_w_got = 1'b0;
  logic [11:0] m_aw_addr;
  logic [31:0] m_w_data;
  logic [3:0]  m_w_strobe;
  logic        m_apply = 1'b0;
  logic [11:0] m_apply_addr;
  logic [31:0] m_apply_data;
  logic [3:0]  m_apply_strobe;
  logic        m_b_expect = 1'b0;
  logic [1:0]  m_b_resp;
  logic        m_r_expect = 1'b0;
  logic        m_sample_due = 1'b0;
  logic [11:0] m_ar_addr;
  logic [31:0] m_r_data;
  logic [1:0]  m_r_resp;
  int          flush_count = 0;
  int          aclk_count = 0;
  int          aw_accept_at = 0;
  int          w_accept_at = 0;
  int          ar_accept_at = 0;

  function automatic logic writable(input logic [11:0] addr);
    return addr[11:2] == ADDR_WAY_DISABLE[11:2] || addr[11:6] == ADDR_ALLOW[11:6] || addr[11:6] == ADDR_QUOTA[11:6];
  endfunction

  function automatic logic readable(input logic [11:0] addr);
    logic [5:0] table_bits;
    table_bits = addr[11:6];
    if (table_bits == 6'h00)
      return addr[5:4] == 2'd0;
    return table_bits inside {6'h04, 6'h05, 6'h06, 6'h08, 6'h09};
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    int d;
    d = int'(addr[5:2]);
    if (!readable(addr))
      return 32'd0;
    case (addr[11:6])
      6'h00: begin
        case (addr[3:2])
          2'd0: return 32'h554F_4301;
          2'd1: return {28'd0, status};
          2'd2: return {24'd0, m_way_disable};
          default: return m_drops;
        endcase
      end
      6'h04: return {24'd0, m_allow[d]};
      6'h05: return {22'd0, m_quota[d]};
      6'h06: return {22'd0, dom_occupancy[10*d +: 10]};
      6'h08: return m_hits[d];
      default: return m_fills[d];
    endcase
  endfunction

  always @(posedge clk) begin : model
    logic live_before;
    logic live_now;

    // outputs of the cycle that ends here
    if (checking) begin
      if (way_disable !== m_way_disable)
        fail($sformatf("way_disable %h, expected %h", way_disable, m_way_disable));
      if (way_disable_flush !== m_flush)
        fail($sformatf("way_disable_flush %b, expected %b", way_disable_flush, m_flush));
      for (int d = 0; d < 16; d++) begin
        if (dom_allow[8*d +: 8] !== m_allow[d])
          fail($sformatf("dom_allow[%0d] %h, expected %h", d, dom_allow[8*d +: 8], m_allow[d]));
        if (dom_quota[10*d +: 10] !== m_quota[d])
          fail($sformatf("dom_quota[%0d] %h, expected %h", d, dom_quota[10*d +: 10], m_quota[d]));
      end
    end
    if (way_disable_flush === 1'b1)
      flush_count++;

    // read sample of the cycle that ends here
    if (m_sample_due) begin
      m_r_data = model_read(m_ar_addr);
      m_sample_due = 1'b0;
    end

    // core registers
    m_flush = 1'b0;
    if (!rst_q_n) begin
      m_way_disable = 8'h00;
      for (int d = 0; d < 16; d++) begin
        m_allow[d] = 8'hFF;
        m_quota[d] = 10'd512;
        m_hits[d] = 32'd0;
        m_fills[d] = 32'd0;
      end
      m_drops = 32'd0;
    end else begin
      if (m_apply && m_apply_strobe[0] && m_apply_addr[11:2] == ADDR_WAY_DISABLE[11:2]) begin
        m_flush = m_apply_data[7:0] != m_way_disable;
        m_way_disable = m_apply_data[7:0];
      end
      if (m_apply && m_apply_strobe[0] && m_apply_addr[11:6] == ADDR_ALLOW[11:6])
        m_allow[m_apply_addr[5:2]] = m_apply_data[7:0];
      if (m_apply && m_apply_strobe[0] && m_apply_addr[11:6] == ADDR_QUOTA[11:6])
        m_quota[m_apply_addr[5:2]][7:0] = m_apply_data[7:0];
      if (m_apply && m_apply_strobe[1] && m_apply_addr[11:6] == ADDR_QUOTA[11:6])
        m_quota[m_apply_addr[5:2]][9:8] = m_apply_data[9:8];
      if (m_hit_inc)
        m_hits[m_hit_dom] = m_hits[m_hit_dom] + 32'd1;
      if (m_fill_inc)
        m_fills[m_fill_dom] = m_fills[m_fill_dom] + 32'd1;
      if (m_drop_inc)
        m_drops = m_drops + 32'd1;
    end
    m_apply = 1'b0;
    m_hit_inc = hit_inc;
    m_hit_dom = hit_dom;
    m_fill_inc = fill_inc;
    m_fill_dom = fill_dom;
    m_drop_inc = drop_inc;

    // AXI side, on the core edges that are aclk edges
    if (gate_open) begin
      aclk_count++;
      live_before = m_axi_q & m_core_q;
      live_now = s_axi_aresetn & rst_pin_n;

      if (checking && !live_before && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("ready high after an aclk edge that sampled a reset pin low");
      if (checking && !rst_q_n && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("ready high while the core reset copy is low");
      if (checking && s_axi_bvalid && !m_b_expect)
        fail("write response without an open write");
      if (checking && s_axi_rvalid && !m_r_expect)
        fail("read response without an open read");

      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp !== m_b_resp)
          fail($sformatf("bresp %b for %h, expected %b", s_axi_bresp, m_aw_addr, m_b_resp));
        m_b_expect = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp !== m_r_resp)
          fail($sformatf("rresp %b for %h, expected %b", s_axi_rresp, m_ar_addr, m_r_resp));
        if (s_axi_rdata !== m_r_data)
          fail($sformatf("rdata %h for %h, expected %h", s_axi_rdata, m_ar_addr, m_r_data));
        m_r_expect = 1'b0;
      end

      if (s_axi_awvalid && s_axi_awready) begin
        if (m_aw_got || m_b_expect)
          fail("second write address taken");
        m_aw_got = 1'b1;
        m_aw_addr = s_axi_awaddr;
        aw_accept_at = aclk_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        if (m_w_got || m_b_expect)
          fail("second write data taken");
        m_w_got = 1'b1;
        m_w_data = s_axi_wdata;
        m_w_strobe = s_axi_wstrb;
        w_accept_at = aclk_count;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (m_r_expect)
          fail("second read address taken");
        m_r_expect = 1'b1;
        m_sample_due = 1'b1;
        m_ar_addr = s_axi_araddr;
        m_r_resp = readable(s_axi_araddr) ? OKAY : SLVERR;
        ar_accept_at = aclk_count;
      end

      if (m_aw_got && m_w_got) begin
        m_apply = live_now && writable(m_aw_addr);
        m_apply_addr = m_aw_addr;
        m_apply_data = m_w_data;
        m_apply_strobe = m_w_strobe;
        m_b_expect = 1'b1;
        m_b_resp = writable(m_aw_addr) ? OKAY : SLVERR;
        m_aw_got = 1'b0;
        m_w_got = 1'b0;
      end

      // either reset pin low drops every open transfer at this edge, and those taken at it
      if (!live_now) begin
        m_aw_got = 1'b0;
        m_w_got = 1'b0;
        m_b_expect = 1'b0;
        m_r_expect = 1'b0;
        m_sample_due = 1'b0;
        m_apply = 1'b0;
      end

      m_axi_q = s_axi_aresetn;
      m_core_q = rst_pin_n;
    end
  end

  // Master
  task automatic aclk_cycles(input int count);
    repeat (count) @(posedge aclk);
    #0.1;
  endtask

  task automatic send_aw(input logic [11:0] addr);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    do
      @(posedge aclk);
    while (!(s_axi_awvalid && s_axi_awready));
    #0.1;
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do
      @(posedge aclk);
    while (!(s_axi_wvalid && s_axi_wready));
    #0.1;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    do
      @(posedge aclk);
    while (!(s_axi_arvalid && s_axi_arready));
    #0.1;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic take_b(output logic [1:0] resp);
    s_axi_bready = 1'b1;
    do
      @(posedge aclk);
    while (!(s_axi_bvalid && s_axi_bready));
    resp = s_axi_bresp;
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic take_r(input int delay, output logic [31:0] data, output logic [1:0] resp);
    aclk_cycles(delay);
    s_axi_rready = 1'b1;
    do
      @(posedge aclk);
    while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    resp = s_axi_rresp;
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] resp);
    case (order)
      1: begin
        send_aw(addr);
        aclk_cycles(2);
        send_w(data, strobe);
      end
      2: begin
        send_w(data, strobe);
        aclk_cycles(3);
        send_aw(addr);
      end
      default: begin
        fork
          send_aw(addr);
          send_w(data, strobe);
        join
      end
    endcase
    take_b(resp);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    send_ar(addr);
    take_r(int'($urandom_range(0, 2)), data, resp);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, strobe, order, resp);
    if (resp !== expected)
      fail($sformatf("write %h: bresp %b, expected %b", addr, resp, expected));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== expected || resp !== expected_resp)
      fail($sformatf("read %h: %h %b, expected %h %b", addr, data, resp, expected, expected_resp));
  endtask

  task automatic idle_master;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Reset in mid-transfer
  // A write is left with its address taken and no data, and a read with its response waiting.
  // The reset pin falls on an aclk edge (phase 0) or one core cycle later (phase 1), every valid is
  // then held high through the reset, and the held write and read must be taken by the first aclk
  // edge at which the port can accept.
  task automatic reset_in_transfer(input bit core, input int phase, input int length);
    logic [1:0] resp;
    logic [31:0] data;
    logic [7:0] kept;
    int released_at;

    expect_write(ADDR_ALLOW + 12'h01C, 32'h0000_005A, 4'hF, 0, OKAY);
    expect_write(ADDR_ALLOW + 12'h018, 32'h0000_003C, 4'hF, 0, OKAY);
    kept = core ? 8'hFF : 8'h5A;
    send_aw(ADDR_ALLOW + 12'h018);
    send_ar(ADDR_QUOTA + 12'h008);
    aclk_cycles(2);
    if (!s_axi_rvalid)
      fail("read response not waiting before the reset");

    @(posedge aclk);
    if (phase == 1)
      @(posedge clk);
    #0.1;
    if (core)
      rst_pin_n = 1'b0;
    else
      s_axi_aresetn = 1'b0;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_00C3;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_ALLOW + 12'h024;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ALLOW + 12'h01C;
    repeat (length) @(posedge clk);
    #0.1;
    if (core)
      rst_pin_n = 1'b1;
    else
      s_axi_aresetn = 1'b1;

    // the first aclk edge that samples the pins high
    do
      @(posedge aclk);
    while (!(s_axi_aresetn && rst_pin_n));
    #0.1;
    released_at = aclk_count;

    fork
      begin
        do
          @(posedge aclk);
        while (!(s_axi_awvalid && s_axi_awready));
        #0.1;
        s_axi_awvalid = 1'b0;
      end
      begin
        do
          @(posedge aclk);
        while (!(s_axi_wvalid && s_axi_wready));
        #0.1;
        s_axi_wvalid = 1'b0;
      end
      begin
        do
          @(posedge aclk);
        while (!(s_axi_arvalid && s_axi_arready));
        #0.1;
        s_axi_arvalid = 1'b0;
      end
    join
    if (aw_accept_at != released_at + 1 || w_accept_at != released_at + 1 || ar_accept_at != released_at + 1)
      fail($sformatf("held transfers taken %0d %0d %0d aclk edges after the release, expected 1",
                     aw_accept_at - released_at, w_accept_at - released_at, ar_accept_at - released_at));
    take_b(resp);
    if (resp !== OKAY)
      fail("write after reset not OKAY");
    take_r(0, data, resp);
    if (data !== {24'd0, kept})
      fail($sformatf("ALLOW[7] after the reset %h, expected %h", data, kept));

    // the dropped write to ALLOW[6] changed nothing, the held one to ALLOW[9] landed
    expect_read(ADDR_ALLOW + 12'h018, core ? 32'h0000_00FF : 32'h0000_003C, OKAY);
    expect_read(ADDR_ALLOW + 12'h024, 32'h0000_00C3, OKAY);
    expect_write(ADDR_ALLOW + 12'h024, 32'h0000_00FF, 4'hF, 0, OKAY);
  endtask

  // Reset just after a write
  // The write is taken at aclk edge E and lands at E+1, and the reset pin is first sampled low at an
  // aclk edge at E+2, where its response would rise. The response must not come, then or later.
  task automatic reset_after_write(input bit core, input int phase);
    expect_write(ADDR_ALLOW + 12'h028, 32'h0000_0011, 4'hF, 0, OKAY);
    s_axi_bready = 1'b1;
    fork
      send_aw(ADDR_ALLOW + 12'h028);
      send_w(32'h0000_0077, 4'hF);
    join
    if (phase == 1)
      @(posedge clk);
    #0.1;
    if (core)
      rst_pin_n = 1'b0;
    else
      s_axi_aresetn = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_pin_n = 1'b1;
    s_axi_aresetn = 1'b1;
    aclk_cycles(3);
    s_axi_bready = 1'b0;
    expect_read(ADDR_ALLOW + 12'h028, core ? 32'h0000_00FF : 32'h0000_0077, OKAY);
  endtask

  // Watchdog
  initial begin
    #100000;
    $error("watchdog: no end after 100 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Tests
  initial begin : tests
    logic [31:0] data;
    logic [1:0] resp;
    logic [9:0] quota_value;
    int flushes;

    for (int d = 0; d < 16; d++)
      dom_occupancy[10*d +: 10] = 10'(37 * d + 5);
    status = 4'b1010;

    repeat (6) @(posedge clk);
    #0.1;
    rst_pin_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    #0.1;
    checking = 1'b1;

    // reset values
    expect_read(ADDR_ID, 32'h554F_4301, OKAY);
    expect_read(ADDR_STATUS, 32'h0000_000A, OKAY);
    expect_read(ADDR_WAY_DISABLE, 32'h0000_0000, OKAY);
    expect_read(ADDR_DROPS, 32'h0000_0000, OKAY);
    for (int d = 0; d < 16; d++) begin
      expect_read(ADDR_ALLOW + 12'(4 * d), 32'h0000_00FF, OKAY);
      expect_read(ADDR_QUOTA + 12'(4 * d), 32'd512, OKAY);
      expect_read(ADDR_OCC + 12'(4 * d), 32'(37 * d + 5), OKAY);
      expect_read(ADDR_HITS + 12'(4 * d), 32'd0, OKAY);
      expect_read(ADDR_FILLS + 12'(4 * d), 32'd0, OKAY);
    end

    // writes with strobes, in every order
    for (int d = 0; d < 16; d++) begin
      expect_write(ADDR_ALLOW + 12'(4 * d), 32'hFFFF_FF00 | 32'(d * 17), 4'hF, d % 3, OKAY);
      expect_write(ADDR_QUOTA + 12'(4 * d), 32'(d * 33), 4'hF, (d + 1) % 3, OKAY);
    end
    for (int d = 0; d < 16; d++) begin
      expect_read(ADDR_ALLOW + 12'(4 * d), 32'(d * 17), OKAY);
      expect_read(ADDR_QUOTA + 12'(4 * d), 32'(d * 33), OKAY);
    end
    expect_write(ADDR_QUOTA + 12'h00C, 32'h0000_03AB, 4'h1, 1, OKAY);
    expect_read(ADDR_QUOTA + 12'h00C, 32'h0000_00AB, OKAY);
    expect_write(ADDR_QUOTA + 12'h00C, 32'h0000_0255, 4'h2, 2, OKAY);
    expect_read(ADDR_QUOTA + 12'h00C, 32'h0000_02AB, OKAY);
    expect_write(ADDR_QUOTA + 12'h00C, 32'hFFFF_FFFF, 4'hC, 0, OKAY);
    expect_read(ADDR_QUOTA + 12'h00C, 32'h0000_02AB, OKAY);
    expect_write(ADDR_ALLOW + 12'h010, 32'h0000_0011, 4'hE, 0, OKAY);
    expect_read(ADDR_ALLOW + 12'h010, 32'h0000_0044, OKAY);
    expect_write(ADDR_QUOTA + 12'h014, 32'h0000_03FF, 4'hF, 0, OKAY);
    expect_read(ADDR_QUOTA + 12'h014, 32'h0000_03FF, OKAY);

    // read-only and unmapped addresses
    expect_write(ADDR_ID, 32'h0, 4'hF, 0, SLVERR);
    expect_write(ADDR_STATUS, 32'hF, 4'hF, 1, SLVERR);
    expect_write(ADDR_DROPS, 32'h1234, 4'hF, 2, SLVERR);
    expect_write(ADDR_OCC + 12'h00C, 32'h1, 4'hF, 0, SLVERR);
    expect_write(ADDR_HITS + 12'h008, 32'h55, 4'hF, 0, SLVERR);
    expect_write(ADDR_FILLS + 12'h03C, 32'h66, 4'hF, 0, SLVERR);
    expect_write(12'h010, 32'h77, 4'hF, 0, SLVERR);
    expect_write(12'h0FC, 32'h77, 4'hF, 1, SLVERR);
    expect_write(12'h1C0, 32'h77, 4'hF, 2, SLVERR);
    expect_write(12'h280, 32'h77, 4'hF, 0, SLVERR);
    expect_write(12'hFFC, 32'h77, 4'hF, 0, SLVERR);
    expect_read(ADDR_ID, 32'h554F_4301, OKAY);
    expect_read(ADDR_DROPS, 32'h0, OKAY);
    expect_read(ADDR_HITS + 12'h008, 32'h0, OKAY);
    expect_read(12'h010, 32'h0, SLVERR);
    expect_read(12'h0FC, 32'h0, SLVERR);
    expect_read(12'h1C0, 32'h0, SLVERR);
    expect_read(12'h200 - 12'h004, 32'h0, SLVERR);
    expect_read(12'h280, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    for (int d = 0; d < 16; d++)
      expect_read(ADDR_ALLOW + 12'(4 * d), d == 4 ? 32'h44 : 32'(d * 17), OKAY);

    // read and write of one register taken at the same aclk edge
    expect_write(ADDR_QUOTA + 12'h020, 32'h0000_0100, 4'hF, 0, OKAY);
    fork
      send_aw(ADDR_QUOTA + 12'h020);
      send_w(32'h0000_0123, 4'hF);
      send_ar(ADDR_QUOTA + 12'h020);
    join
    if (aw_accept_at != ar_accept_at || w_accept_at != ar_accept_at)
      fail("same-edge read and write were not taken together");
    take_b(resp);
    take_r(1, data, resp);
    if (data !== 32'h0000_0100)
      fail($sformatf("same-edge read returned %h, expected the old 100", data));
    expect_read(ADDR_QUOTA + 12'h020, 32'h0000_0123, OKAY);
    fork
      send_aw(ADDR_WAY_DISABLE);
      send_w(32'h0000_0081, 4'hF);
      send_ar(ADDR_WAY_DISABLE);
    join
    take_b(resp);
    take_r(0, data, resp);
    if (data !== 32'h0)
      fail($sformatf("same-edge WAY_DISABLE read returned %h, expected 0", data));

    // way_disable_flush only when the value changes
    flushes = flush_count;
    expect_write(ADDR_WAY_DISABLE, 32'h0000_0081, 4'hF, 0, OKAY);
    expect_write(ADDR_WAY_DISABLE, 32'h0000_0042, 4'hE, 1, OKAY);
    expect_write(ADDR_ALLOW, 32'h0000_0042, 4'hF, 2, OKAY);
    if (flush_count != flushes)
      fail("way_disable_flush without a change");
    expect_write(ADDR_WAY_DISABLE, 32'h0000_0042, 4'hF, 2, OKAY);
    expect_write(ADDR_WAY_DISABLE, 32'h0000_0000, 4'hF, 0, OKAY);
    if (flush_count != flushes + 2)
      fail($sformatf("%0d flush pulses for two changes", flush_count - flushes));
    expect_read(ADDR_WAY_DISABLE, 32'h0, OKAY);

    // counters while they count
    strobes_on = 1'b1;
    for (int i = 0; i < 120; i++) begin
      case (i % 3)
        0: axi_read(ADDR_HITS + 12'(4 * (i % 16)), data, resp);
        1: axi_read(ADDR_FILLS + 12'(4 * (i % 4)), data, resp);
        default: axi_read(ADDR_DROPS, data, resp);
      endcase
      if (i % 7 == 0)
        expect_write(ADDR_ALLOW + 12'(4 * (i % 16)), 32'($urandom), 4'($urandom), i % 3, OKAY);
    end
    strobes_on = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    axi_read(ADDR_HITS, data, resp);
    if (data == 32'd0)
      fail("HITS[0] did not count");
    for (int d = 0; d < 16; d++) begin
      axi_read(ADDR_HITS + 12'(4 * d), data, resp);
      axi_read(ADDR_FILLS + 12'(4 * d), data, resp);
    end
    axi_read(ADDR_DROPS, data, resp);
    if (data == 32'd0)
      fail("DROPS did not count");

    // occupancy and status follow their inputs
    for (int d = 0; d < 16; d++)
      dom_occupancy[10*d +: 10] = 10'(512 - 31 * d);
    status = 4'b0101;
    expect_read(ADDR_OCC + 12'h03C, 32'(512 - 31 * 15), OKAY);
    expect_read(ADDR_STATUS, 32'h5, OKAY);

    // resets in mid-transfer, alone, at both aclk phases
    for (int phase = 0; phase < 2; phase++) begin
      reset_in_transfer(1'b0, phase, 2);
      reset_in_transfer(1'b0, phase, 4);
      strobes_on = 1'b1;
      reset_in_transfer(1'b1, phase, 2);
      strobes_on = 1'b0;
      reset_in_transfer(1'b1, phase, 3);
      reset_after_write(1'b0, phase);
      reset_after_write(1'b1, phase);
    end
    expect_read(ADDR_HITS + 12'h004, 32'd0, OKAY);
    expect_read(ADDR_QUOTA + 12'h008, 32'd512, OKAY);

    // configuration survives the AXI reset
    expect_write(ADDR_WAY_DISABLE, 32'h0000_0030, 4'hF, 0, OKAY);
    expect_write(ADDR_QUOTA + 12'h03C, 32'h0000_0007, 4'hF, 0, OKAY);
    @(posedge aclk);
    #0.1;
    s_axi_aresetn = 1'b0;
    aclk_cycles(3);
    s_axi_aresetn = 1'b1;
    aclk_cycles(1);
    expect_read(ADDR_WAY_DISABLE, 32'h30, OKAY);
    expect_read(ADDR_QUOTA + 12'h03C, 32'h7, OKAY);

    // each byte strobe alone, and none, into every domain's allow mask and quota
    for (int d = 0; d < 16; d++) begin
      expect_write(ADDR_QUOTA + 12'(4 * d), 32'h0000_0100, 4'hF, d % 3, OKAY);
      expect_write(ADDR_QUOTA + 12'(4 * d), 32'(8'h5A ^ d), 4'h1, (d + 1) % 3, OKAY);
      expect_read(ADDR_QUOTA + 12'(4 * d), 32'h100 | 32'(8'h5A ^ d), OKAY);
      expect_write(ADDR_QUOTA + 12'(4 * d), 32'h0000_0200, 4'h2, (d + 2) % 3, OKAY);
      expect_read(ADDR_QUOTA + 12'(4 * d), 32'h200 | 32'(8'h5A ^ d), OKAY);
      expect_write(ADDR_QUOTA + 12'(4 * d), 32'h0000_03FF, 4'h0, d % 3, OKAY);
      expect_read(ADDR_QUOTA + 12'(4 * d), 32'h200 | 32'(8'h5A ^ d), OKAY);
      expect_write(ADDR_ALLOW + 12'(4 * d), 32'(8'hC3 ^ d), 4'h1, d % 3, OKAY);
      expect_write(ADDR_ALLOW + 12'(4 * d), 32'h0000_FFFF, 4'h2, (d + 1) % 3, OKAY);
      expect_read(ADDR_ALLOW + 12'(4 * d), 32'(8'hC3 ^ d), OKAY);
    end

    idle_master();
    aclk_cycles(4);
    if (errors == 0) begin
      $display("PASS register unit");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
