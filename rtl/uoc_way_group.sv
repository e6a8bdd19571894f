// Four ways of the cache: one tag macro with the four entries of each set, and two data macros per way
// that hold its eight slots. A lookup reads the tag word, compares the four ways in the next cycle straight
// from the macro output and enables only the matching way's data macros, whose line is selected one cycle
// later. A fill reads the tag word, merges its entry into the victim's place two cycles later, since the
// macro has no write mask, and writes the tag and the victim's data macros from staging flops after that.
module uoc_way_group (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tag_read,
  input  logic [5:0]   tag_set,

  input  logic [59:0]  cmp_key,
  input  logic [3:0]   cmp_valid,
  input  logic         cmp_lookup,
  output logic [3:0]   match,
  output logic [3:0]   dom_match,
  output logic [3:0]   hit_count,

  output logic [511:0] line,

  input  logic         fill_write,
  input  logic [3:0]   fill_way,
  input  logic [5:0]   fill_set,
  input  logic [63:0]  fill_entry,
  input  logic [511:0] fill_data,
  output logic [3:0]   victim_owner,

  output logic [1:0]   scan_out
);

  // Tag entry {count, entry, priv, dom, ctx, vtag}
  localparam int KEY_MSB   = 59;
  localparam int DOM_MSB   = 52;
  localparam int DOM_LSB   = 49;
  localparam int COUNT_MSB = 63;
  localparam int COUNT_LSB = 60;

  logic [3:0][63:0]  tag_entry;
  logic [3:0][511:0] data_line;

  logic              tag_write;
  logic              tag_ce;
  logic [5:0]        tag_addr;
  logic [3:0]        data_ce;

  logic [5:0]        set_q;
  logic [3:0]        write_way_q;
  logic [3:0][63:0]  tag_wdata_q;
  logic [511:0]      data_wdata_q;
  logic [3:0]        line_way_h0_q;
  logic [3:0]        line_way_h1_q;

  // Way compare
  // Each way reduces its own XOR tree, and its data macro enable comes from its own match alone, to keep
  // the path from the tag macro output to the data macro ce short.
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign match[w]     = cmp_valid[w] & ~|(tag_entry[w][KEY_MSB:0] ^ cmp_key);
    assign dom_match[w] = cmp_valid[w] & ~|(tag_entry[w][DOM_MSB:DOM_LSB] ^ cmp_key[DOM_MSB:DOM_LSB]);
    assign data_ce[w]   = (cmp_lookup & match[w]) | write_way_q[w];
  end

  always_comb begin
    hit_count = '0;
    for (int w = 0; w < 4; w++) begin
      hit_count = hit_count | ({4{match[w]}} & tag_entry[w][COUNT_MSB:COUNT_LSB]);
    end
  end

  always_comb begin
    victim_owner = '0;
    for (int w = 0; w < 4; w++) begin
      victim_owner = victim_owner | ({4{fill_way[w]}} & tag_entry[w][DOM_MSB:DOM_LSB]);
    end
  end

  // Line select
  // One copy of the way select per line half, because the half-0 and half-1 macros face different
  // channels and each copy then fans out to 256 bits on its own side.
  always_ff @(posedge clk) begin
    line_way_h0_q <= match & {4{cmp_lookup}};
    line_way_h1_q <= match & {4{cmp_lookup}};
  end

  always_comb begin
    line = '0;
    for (int w = 0; w < 4; w++) begin
      line[255:0] = line[255:0] | ({256{line_way_h0_q[w]}} & data_line[w][255:0]);
      line[511:256] = line[511:256] | ({256{line_way_h1_q[w]}} & data_line[w][511:256]);
    end
  end

  // Staging for the macros
  // The set register serves as data macro address in a lookup's compare cycle and as address of both
  // macros in a fill's write cycle, so it is loaded one cycle ahead of either.
  always_ff @(posedge clk) begin
    if (fill_write) begin
      set_q <= fill_set;
    end
    else if (tag_read) begin
      set_q <= tag_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_way_q <= '0;
    end
    else begin
      write_way_q <= fill_way & {4{fill_write}};
    end
  end

  // The tag word read for a fill stays on the macro output until the write, because no other read is
  // issued in between. The write data are loaded in every cycle and used only after a fill_write.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      tag_wdata_q[w] <= fill_way[w] ? fill_entry : tag_entry[w];
    end
  end

  always_ff @(posedge clk) begin
    data_wdata_q <= fill_data;
  end

  assign tag_write = |write_way_q;
  assign tag_ce    = tag_read | tag_write;
  assign tag_addr  = tag_write ? set_q : tag_set;

  // Macros
  uoc_sram_64x256 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_write),
    .addr  (tag_addr),
    .wdata (tag_wdata_q),
    .rdata (tag_entry)
  );

  uoc_sram_64x256 u_data_w0_h0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (write_way_q[0]),
    .addr  (set_q),
    .wdata (data_wdata_q[255:0]),
    .rdata (data_line[0][255:0])
  );

  uoc_sram_64x256 u_data_w0_h1 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (write_way_q[0]),
    .addr  (set_q),
    .wdata (data_wdata_q[511:256]),
    .rdata (data_line[0][511:256])
  );

  uoc_sram_64x256 u_data_w1_h0 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (write_way_q[1]),
    .addr  (set_q),
    .wdata (data_wdata_q[255:0]),
    .rdata (data_line[1][255:0])
  );

  uoc_sram_64x256 u_data_w1_h1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (write_way_q[1]),
    .addr  (set_q),
    .wdata (data_wdata_q[511:256]),
    .rdata (data_line[1][511:256])
  );

  uoc_sram_64x256 u_data_w2_h0 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (write_way_q[2]),
    .addr  (set_q),
    .wdata (data_wdata_q[255:0]),
    .rdata (data_line[2][255:0])
  );

  uoc_sram_64x256 u_data_w2_h1 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (write_way_q[2]),
    .addr  (set_q),
    .wdata (data_wdata_q[511:256]),
    .rdata (data_line[2][511:256])
  );

  uoc_sram_64x256 u_data_w3_h0 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (write_way_q[3]),
    .addr  (set_q),
    .wdata (data_wdata_q[255:0]),
    .rdata (data_line[3][255:0])
  );

  uoc_sram_64x256 u_data_w3_h1 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (write_way_q[3]),
    .addr  (set_q),
    .wdata (data_wdata_q[511:256]),
    .rdata (data_line[3][511:256])
  );

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // Protocol checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cmp_lookup |-> (match & (match - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_write |-> fill_way != 4'd0 && (fill_way & (fill_way - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_write |-> !tag_read);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_write |-> !tag_read && !cmp_lookup);

endmodule
