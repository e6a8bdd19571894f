`timescale 1ns / 1ps
// Smoke test of the core: a miss, a fill, a hit and its latency, a flush, a flush-all, a power cycle, a walk
module core_smoke_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aclk_en = 1'b0;
  logic         fe_req_valid = 1'b0;
  logic         fe_req_ready;
  logic [47:0]  fe_req_vaddr = '0;
  logic [11:0]  fe_req_ctx = '0;
  logic [3:0]   fe_req_dom = '0;
  logic [1:0]   fe_req_priv = '0;
  logic [3:0]   fe_req_limit = 4'd8;
  logic         fe_rsp_valid;
  logic         fe_rsp_hit;
  logic [3:0]   fe_rsp_count;
  logic         fe_flush = 1'b0;
  logic         fl_valid = 1'b0;
  logic         fl_ready;
  logic [47:0]  fl_vaddr = '0;
  logic [11:0]  fl_ctx = '0;
  logic [3:0]   fl_dom = '0;
  logic [1:0]   fl_priv = '0;
  logic [3:0]   fl_count = '0;
  logic [3:0]   fl_deliver = '0;
  logic         fl_first = 1'b0;
  logic         fl_last = 1'b0;
  logic [511:0] fl_uops = '0;
  logic         dc_valid = 1'b0;
  logic         dc_ready;
  logic         dc_op = 1'b0;
  logic [3:0]   dc_dom = '0;
  logic         dc_done;
  logic [7:0]   rn_uop_valid;
  logic [511:0] rn_uop;
  logic [3:0]   rn_credit = '0;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         pm_sw_off_req = 1'b0;
  logic         pm_sw_off_ack;
  logic         pm_iso_en = 1'b0;
  logic [17:0]  scan_out;

  larkana_uoc dut (
    .clk (clk), .rst_n (rst_n), .aclk_en (aclk_en),
    .fe_req_valid (fe_req_valid), .fe_req_ready (fe_req_ready), .fe_req_vaddr (fe_req_vaddr),
    .fe_req_ctx (fe_req_ctx), .fe_req_dom (fe_req_dom), .fe_req_priv (fe_req_priv), .fe_req_limit (fe_req_limit),
    .fe_rsp_valid (fe_rsp_valid), .fe_rsp_hit (fe_rsp_hit), .fe_rsp_count (fe_rsp_count), .fe_flush (fe_flush),
    .fl_valid (fl_valid), .fl_ready (fl_ready), .fl_vaddr (fl_vaddr), .fl_ctx (fl_ctx), .fl_dom (fl_dom),
    .fl_priv (fl_priv), .fl_count (fl_count), .fl_deliver (fl_deliver), .fl_first (fl_first), .fl_last (fl_last),
    .fl_uops (fl_uops),
    .dc_valid (dc_valid), .dc_ready (dc_ready), .dc_op (dc_op), .dc_dom (dc_dom), .dc_done (dc_done),
    .rn_uop_valid (rn_uop_valid), .rn_uop (rn_uop), .rn_credit (rn_credit),
    .s_axi_aresetn (rst_n),
    .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready), .s_axi_awaddr (12'd0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr (12'd0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
    .pm_sw_off_req (pm_sw_off_req), .pm_sw_off_ack (pm_sw_off_ack), .pm_iso_en (pm_iso_en),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (18'd0), .scan_out (scan_out)
  );

  always #0.476 clk = ~clk;

  // Cycle count, AXI clock phase and rename credits
  int cycle = 0;
  int errors = 0;
  int uops_seen = 0;
  int first_uop_cycle = -1;
  int last_rsp_cycle = -1;
  logic last_rsp_hit;
  logic [3:0] last_rsp_count;
  logic [63:0] last_uop;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    aclk_en <= ~aclk_en;
    rn_credit <= 4'(rn_uop_valid[0]) + 4'(rn_uop_valid[1]) + 4'(rn_uop_valid[2]) + 4'(rn_uop_valid[3])
               + 4'(rn_uop_valid[4]) + 4'(rn_uop_valid[5]) + 4'(rn_uop_valid[6]) + 4'(rn_uop_valid[7]);
    if (rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (rn_uop_valid[lane]) begin
          if (first_uop_cycle < 0) begin
            first_uop_cycle <= cycle;
          end
          last_uop <= rn_uop[64*lane +: 64];
        end
      end
      uops_seen <= uops_seen + (4'(rn_uop_valid[0]) + 4'(rn_uop_valid[1]) + 4'(rn_uop_valid[2])
        + 4'(rn_uop_valid[3]) + 4'(rn_uop_valid[4]) + 4'(rn_uop_valid[5]) + 4'(rn_uop_valid[6])
        + 4'(rn_uop_valid[7]));
      if (fe_rsp_valid) begin
        last_rsp_cycle <= cycle;
        last_rsp_hit <= fe_rsp_hit;
        last_rsp_count <= fe_rsp_count;
      end
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Drivers: inputs change at the falling edge
  task automatic lookup(input logic [47:0] vaddr, input logic [3:0] dom, output int accepted);
    @(negedge clk);
    fe_req_valid = 1'b1;
    fe_req_vaddr = vaddr;
    fe_req_dom = dom;
    fe_req_ctx = 12'h0A5;
    fe_req_priv = 2'd1;
    do begin
      @(posedge clk);
    end while (!fe_req_ready);
    accepted = cycle;
    @(negedge clk);
    fe_req_valid = 1'b0;
  endtask

  task automatic fill(input logic [47:0] vaddr, input logic [3:0] dom, input logic [3:0] count);
    @(negedge clk);
    fl_valid = 1'b1;
    fl_vaddr = vaddr;
    fl_dom = dom;
    fl_ctx = 12'h0A5;
    fl_priv = 2'd1;
    fl_count = count;
    fl_deliver = count;
    fl_first = 1'b1;
    fl_last = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      fl_uops[64*slot +: 64] = {vaddr[31:0], 32'(slot)};
    end
    do begin
      @(posedge clk);
    end while (!fl_ready);
    @(negedge clk);
    fl_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  localparam logic [47:0] LINE_A = 48'h0000_1234_5000;
  localparam logic [47:0] LINE_B = 48'h0000_1234_5020;

  int accepted;
  int start_count;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // Miss on an empty cache
    lookup(LINE_A, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4, "miss response in cycle 4");
    check(last_rsp_hit == 1'b0, "first lookup misses");

    // Fill the line and see its delivery
    start_count = uops_seen;
    fill(LINE_A, 4'd3, 4'd8);
    idle(12);
    check(uops_seen == start_count + 8, "fill delivers eight micro-ops");

    // Hit: eight micro-ops on rn_uop within eight cycles
    start_count = uops_seen;
    first_uop_cycle = -1;
    lookup(LINE_A, 4'd3, accepted);
    idle(10);
    check(last_rsp_cycle == accepted + 4 && last_rsp_hit && last_rsp_count == 4'd8, "hit response with count 8");
    check(first_uop_cycle > accepted && first_uop_cycle <= accepted + 8, "first micro-op within eight cycles");
    check(uops_seen == start_count + 8, "hit delivers eight micro-ops");
    check(last_uop == {LINE_A[31:0], 32'd7}, "slot 7 of the line");
    $display("hit accepted at %0d, first micro-op at %0d", accepted, first_uop_cycle);

    // Another domain misses on the same address
    lookup(LINE_A, 4'd4, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && !last_rsp_hit, "other domain misses");

    // Flush in the cycle after acceptance kills the hit
    start_count = uops_seen;
    lookup(LINE_A, 4'd3, accepted);
    fe_flush = 1'b1;
    @(negedge clk);
    fe_flush = 1'b0;
    idle(10);
    check(last_rsp_cycle < accepted, "flushed lookup gets no response");
    check(uops_seen == start_count, "flushed lookup delivers nothing");

    // Hit again after the flush, then a flush-all
    lookup(LINE_A, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && last_rsp_hit, "hit after the flush");
    @(negedge clk);
    dc_valid = 1'b1;
    dc_op = 1'b1;
    do begin
      @(posedge clk);
    end while (!dc_ready);
    @(negedge clk);
    dc_valid = 1'b0;
    while (!dc_done) begin
      @(posedge clk);
    end
    lookup(LINE_A, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && !last_rsp_hit, "miss after flush-all");

    // Five lines of one set fill ways 0-4, so the last one hits in the upper group
    for (int i = 0; i < 5; i++) begin
      fill(LINE_A + 48'(i) * 48'h800, 4'd3, 4'd8);
    end
    idle(12);
    lookup(LINE_A + 48'h2000, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && last_rsp_hit, "hit in way 4");

    // Power the upper group down: way 4 is gone, ways 0-3 still hit
    @(negedge clk);
    pm_sw_off_req = 1'b1;
    while (!pm_sw_off_ack) begin
      @(posedge clk);
    end
    @(negedge clk);
    pm_iso_en = 1'b1;
    lookup(LINE_A + 48'h2000, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && !last_rsp_hit, "way 4 misses while off");
    lookup(LINE_A + 48'h1800, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && last_rsp_hit, "way 3 hits while off");

    // Restore, then walk domain 3 away
    @(negedge clk);
    pm_sw_off_req = 1'b0;
    while (pm_sw_off_ack) begin
      @(posedge clk);
    end
    @(negedge clk);
    pm_iso_en = 1'b0;
    idle(2);
    lookup(LINE_A + 48'h2000, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && !last_rsp_hit, "way 4 stays invalid after restore");
    fill(LINE_B, 4'd3, 4'd5);
    idle(12);
    lookup(LINE_B, 4'd3, accepted);
    idle(6);
    check(last_rsp_hit && last_rsp_count == 4'd5, "second line hits with count 5");
    @(negedge clk);
    dc_valid = 1'b1;
    dc_op = 1'b0;
    dc_dom = 4'd3;
    do begin
      @(posedge clk);
    end while (!dc_ready);
    @(negedge clk);
    dc_valid = 1'b0;
    while (!dc_done) begin
      @(posedge clk);
    end
    lookup(LINE_B, 4'd3, accepted);
    idle(6);
    check(last_rsp_cycle == accepted + 4 && !last_rsp_hit, "miss after the domain walk");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("smoke test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
