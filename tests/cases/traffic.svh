// Directed traffic for the top-level block, with results computed here

typedef logic [63:0] uop_t;
typedef uop_t line_t [8];

localparam logic [11:0] CONTEXT = 12'h5A3;
localparam logic [3:0]  DOMAIN = 4'd6;
localparam logic [1:0]  PRIVILEGE = 2'd1;

uop_t        expected_uops [$];
int          errors = 0;
bit          check_unknowns = 1'b0;
logic [17:0] scan_mask = '0;
int          responses = 0;
logic        response_hit;
logic [3:0]  response_count;

always #5 clk = ~clk;

// The AXI clock runs at half the core clock.
initial aclk_en = 1'b0;
always @(posedge clk) aclk_en <= ~aclk_en;

// A run that hangs ends as a failure.
initial begin
  #2000000;
  $error("FAIL: the run did not end");
  $finish;
end

task automatic report_error(string message);
  errors++;
  if (errors <= 12) begin
    $display("ERROR at %0t: %s", $time, message);
  end
endtask

// Rename side
// Every valid lane is taken and checked in order, and its credit goes back in the next cycle.
always @(negedge clk) begin
  int taken;
  string unknown;
  uop_t expected;
  taken = 0;
  if (check_unknowns) begin
    unknown = unknown_outputs(scan_mask);
    if (unknown != "") begin
      report_error($sformatf("unknown on%s", unknown));
    end
  end
  for (int lane = 0; lane < 8; lane++) begin
    if (rn_uop_valid[lane] === 1'b1) begin
      taken++;
      if (expected_uops.size() == 0) begin
        report_error($sformatf("micro-op %h on lane %0d was not expected", rn_uop[64*lane +: 64], lane));
      end
      else begin
        expected = expected_uops.pop_front();
        if (rn_uop[64*lane +: 64] !== expected) begin
          report_error($sformatf("lane %0d carries %h, expected %h", lane, rn_uop[64*lane +: 64], expected));
        end
      end
    end
  end
  rn_credit = 4'(taken);
  if (fe_rsp_valid === 1'b1) begin
    responses++;
    response_hit = fe_rsp_hit;
    response_count = fe_rsp_count;
  end
end

function automatic line_t random_line();
  line_t line;
  for (int slot = 0; slot < 8; slot++) begin
    line[slot] = {$urandom(), $urandom()};
  end
  return line;
endfunction

// Address of the line of a set with a tag, entry 0
function automatic logic [47:0] line_address(int set, logic [36:0] tag);
  return {tag, 6'(set), 5'd0};
endfunction

task automatic lookup(logic [47:0] address, bit hit, line_t line, string name);
  int previous;
  @(negedge clk);
  fe_req_vaddr = address;
  fe_req_ctx = CONTEXT;
  fe_req_dom = DOMAIN;
  fe_req_priv = PRIVILEGE;
  fe_req_limit = 4'd8;
  fe_req_valid = 1'b1;
  for (int wait_cycles = 0; wait_cycles < 100 && fe_req_ready !== 1'b1; wait_cycles++) begin
    @(negedge clk);
  end
  if (fe_req_ready !== 1'b1) begin
    report_error($sformatf("lookup of %s was never accepted", name));
    fe_req_valid = 1'b0;
    return;
  end
  previous = responses;
  if (hit) begin
    for (int slot = 0; slot < 8; slot++) begin
      expected_uops.push_back(line[slot]);
    end
  end
  @(negedge clk);
  fe_req_valid = 1'b0;

  for (int wait_cycles = 0; wait_cycles < 10 && responses == previous; wait_cycles++) begin
    @(negedge clk);
    #1;
  end
  if (responses != previous + 1) begin
    report_error($sformatf("lookup of %s got %0d responses", name, responses - previous));
  end
  else if (response_hit !== hit || response_count !== (hit ? 4'd8 : 4'd0)) begin
    report_error($sformatf("lookup of %s: hit %b count %0d, expected hit %b", name, response_hit, response_count, hit));
  end
  repeat (2) @(negedge clk);
endtask

task automatic fill(logic [47:0] address, line_t line);
  @(negedge clk);
  fl_vaddr = address;
  fl_ctx = CONTEXT;
  fl_dom = DOMAIN;
  fl_priv = PRIVILEGE;
  fl_count = 4'd8;
  fl_deliver = 4'd8;
  fl_first = 1'b1;
  fl_last = 1'b1;
  for (int slot = 0; slot < 8; slot++) begin
    fl_uops[64*slot +: 64] = line[slot];
  end
  fl_valid = 1'b1;
  for (int wait_cycles = 0; wait_cycles < 100 && fl_ready !== 1'b1; wait_cycles++) begin
    @(negedge clk);
  end
  if (fl_ready !== 1'b1) begin
    report_error($sformatf("beat of %h was never accepted", address));
    fl_valid = 1'b0;
    return;
  end
  for (int slot = 0; slot < 8; slot++) begin
    expected_uops.push_back(line[slot]);
  end
  @(negedge clk);
  fl_valid = 1'b0;
  repeat (10) @(negedge clk);
endtask

task automatic axi_read(logic [11:0] address, output logic [31:0] data);
  @(negedge clk);
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  for (int wait_cycles = 0; wait_cycles < 40 && !(aclk_en === 1'b1 && s_axi_arready === 1'b1); wait_cycles++) begin
    @(negedge clk);
  end
  @(negedge clk);
  s_axi_arvalid = 1'b0;
  for (int wait_cycles = 0; wait_cycles < 20 && !(aclk_en === 1'b1 && s_axi_rvalid === 1'b1); wait_cycles++) begin
    @(negedge clk);
  end
  if (s_axi_rvalid !== 1'b1) begin
    report_error($sformatf("AXI read of %h got no data", address));
  end
  data = s_axi_rdata;
  @(negedge clk);
  s_axi_rready = 1'b0;
endtask

task automatic finish_test(string name);
  repeat (20) @(negedge clk);
  if (expected_uops.size() != 0) begin
    report_error($sformatf("%0d expected micro-ops never came", expected_uops.size()));
  end
  if (errors > 0) begin
    $error("FAIL %s: %0d errors", name, errors);
  end
  else begin
    $display("PASS %s", name);
  end
  $finish;
endtask
