// Ordering of power-down drains, WAY_DISABLE flushes and fill beats against the traffic around them
module order_tb;

  `include "dut_ports.svh"
  `include "traffic.svh"

  localparam int QUEUE_DEPTH = 160;
  localparam int RENAME_CREDITS = 48;
  localparam int WAIT_LIMIT = 400;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] WAY_DISABLE = 12'h008;

  function automatic logic [11:0] occupancy(int domain);
    return 12'h180 + 12'(4 * domain);
  endfunction

  function automatic logic [11:0] hits(int domain);
    return 12'h200 + 12'(4 * domain);
  endfunction

  function automatic logic [11:0] fills(int domain);
    return 12'h240 + 12'(4 * domain);
  endfunction

  // Cycle count
  // At a falling edge, cycle is the number of the core cycle in progress.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Results of the running test
  string test_name = "";
  string first_failure = "";
  int    test_errors = 0;
  int    errors_at_start = 0;
  int    failed_tests = 0;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (first_failure == "") begin
      first_failure = message;
    end
    $display("ERROR %s in cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Port monitors
  int ack_rise = -1;
  int done_cycles [$];
  int uop_cycle [uop_t];
  bit request_ready [int];

  always @(negedge clk) begin
    if (pm_sw_off_ack === 1'b1 && ack_rise < 0) begin
      ack_rise = cycle;
    end
    if (dc_done === 1'b1) begin
      done_cycles.push_back(cycle);
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (rn_uop_valid[lane] === 1'b1 && !uop_cycle.exists(rn_uop[64*lane +: 64])) begin
        uop_cycle[rn_uop[64*lane +: 64]] = cycle;
      end
    end
    request_ready[cycle] = fe_req_ready === 1'b1;
  end

  // Responses
  // Every accepted lookup waits for its response in a+4. The hit and count are kept by acceptance cycle
  // for the test to judge.
  typedef struct {
    int    accepted;
    string name;
  } lookup_t;

  lookup_t    awaited [$];
  bit         lookup_hit [int];
  logic [3:0] lookup_count [int];

  always @(negedge clk) begin
    lookup_t head;
    if (fe_rsp_valid === 1'b1) begin
      if (awaited.size() == 0) begin
        fail("a response came with no lookup waiting for one");
      end
      else begin
        head = awaited.pop_front();
        lookup_hit[head.accepted] = fe_rsp_hit;
        lookup_count[head.accepted] = fe_rsp_count;
        if (cycle != head.accepted + 4) begin
          fail($sformatf("lookup of %s accepted in %0d responded in a+%0d, expected a+4", head.name, head.accepted,
                         cycle - head.accepted));
        end
      end
    end
    else if (awaited.size() > 0 && cycle >= awaited[0].accepted + 4) begin
      head = awaited.pop_front();
      fail($sformatf("lookup of %s accepted in %0d got no response in a+4", head.name, head.accepted));
    end
  end

  // Rename credits
  // To hold its credits, rename forces rn_credit to 0 over the return in traffic.svh and counts what it
  // takes. The debt goes back at eight a cycle after the hold, and the force ends in a cycle whose return
  // equals the lanes just taken, so that the value stays right whichever block runs first.
  bit         hold_credits = 1'b0;
  bit         credits_forced = 1'b0;
  int         credits_owed = 0;
  logic [3:0] credit_return = '0;

  always @(negedge clk) begin
    int taken;
    int give;
    taken = 0;
    for (int lane = 0; lane < 8; lane++) begin
      taken += (rn_uop_valid[lane] === 1'b1);
    end
    if (hold_credits || credits_forced) begin
      credits_owed += taken;
      if (!hold_credits && credits_owed == taken) begin
        release rn_credit;
        rn_credit = 4'(taken);
        credits_forced = 1'b0;
        credits_owed = 0;
      end
      else begin
        give = hold_credits ? 0 : (credits_owed > 8 ? 8 : credits_owed);
        credits_owed -= give;
        credit_return = 4'(give);
        if (!credits_forced) begin
          force rn_credit = credit_return;
          credits_forced = 1'b1;
        end
      end
    end
  end

  // Scheduling
  task automatic wait_until_cycle(int target);
    if (cycle > target) begin
      fail($sformatf("bench: cycle %0d was planned but %0d has begun", target, cycle));
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_for_ack(int limit, output int rise);
    while (ack_rise < 0 && cycle < limit) begin
      @(negedge clk);
    end
    rise = ack_rise;
  endtask

  function automatic int done_after(int accepted);
    foreach (done_cycles[index]) begin
      if (done_cycles[index] > accepted) begin
        return done_cycles[index];
      end
    end
    return -1;
  endfunction

  task automatic wait_for_done(int accepted, int limit, output int done);
    while (done_after(accepted) < 0 && cycle < limit) begin
      @(negedge clk);
    end
    done = done_after(accepted);
  endtask

  // Lookups, beats and commands
  // Each request is presented at a falling edge and held until ready is high at one, which makes that
  // cycle its acceptance cycle.
  task automatic look_up(logic [47:0] address, logic [3:0] domain, bit hit, line_t line, string name,
                         output int accepted);
    int waited;
    fe_req_vaddr = address;
    fe_req_ctx = CONTEXT;
    fe_req_dom = domain;
    fe_req_priv = PRIVILEGE;
    fe_req_limit = 4'd8;
    fe_req_valid = 1'b1;
    waited = 0;
    while (fe_req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (fe_req_ready !== 1'b1) begin
      fail($sformatf("lookup of %s was not accepted in %0d cycles", name, WAIT_LIMIT));
      fe_req_valid = 1'b0;
      accepted = -1;
      return;
    end
    accepted = cycle;
    awaited.push_back('{accepted, name});
    if (hit) begin
      for (int slot = 0; slot < 8; slot++) begin
        expected_uops.push_back(line[slot]);
      end
    end
    @(negedge clk);
    fe_req_valid = 1'b0;
  endtask

  task automatic send_beat(logic [47:0] address, logic [3:0] domain, line_t line, int count, bit first, bit last,
                           string name, output int accepted);
    int waited;
    fl_vaddr = address;
    fl_ctx = CONTEXT;
    fl_dom = domain;
    fl_priv = PRIVILEGE;
    fl_count = 4'(count);
    fl_deliver = 4'(count);
    fl_first = first;
    fl_last = last;
    for (int slot = 0; slot < 8; slot++) begin
      fl_uops[64*slot +: 64] = line[slot];
    end
    fl_valid = 1'b1;
    waited = 0;
    while (fl_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (fl_ready !== 1'b1) begin
      fail($sformatf("beat of %s was not accepted in %0d cycles", name, WAIT_LIMIT));
      fl_valid = 1'b0;
      accepted = -1;
      return;
    end
    accepted = cycle;
    for (int slot = 0; slot < count; slot++) begin
      expected_uops.push_back(line[slot]);
    end
    @(negedge clk);
    fl_valid = 1'b0;
  endtask

  task automatic install(logic [47:0] address, logic [3:0] domain, line_t line, string name);
    int accepted;
    send_beat(address, domain, line, 8, 1'b1, 1'b1, name, accepted);
  endtask

  task automatic send_command(bit flush_all, logic [3:0] domain, output int accepted);
    int waited;
    dc_op = flush_all;
    dc_dom = domain;
    dc_valid = 1'b1;
    waited = 0;
    while (dc_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (dc_ready !== 1'b1) begin
      fail($sformatf("%s was not accepted in %0d cycles", flush_all ? "flush-all" : "domain switch", WAIT_LIMIT));
      dc_valid = 1'b0;
      accepted = -1;
      return;
    end
    accepted = cycle;
    @(negedge clk);
    dc_valid = 1'b0;
  endtask

  // Response of a lookup, read once a+4 has passed
  task automatic wait_response(int accepted, output bit hit, output logic [3:0] count);
    hit = 1'b0;
    count = 'x;
    if (accepted < 0) begin
      return;
    end
    wait_until_cycle(accepted + 5);
    if (lookup_hit.exists(accepted)) begin
      hit = lookup_hit[accepted];
      count = lookup_count[accepted];
    end
  endtask

  // After a miss the decoder sends the window, here nine micro-ops in two beats, so that nothing is
  // installed and the cache keeps the state under test.
  task automatic refetch(logic [47:0] address, logic [3:0] domain, string name);
    line_t window [2];
    int accepted;
    window[0] = random_line();
    window[1] = random_line();
    send_beat(address, domain, window[0], 8, 1'b1, 1'b0, {name, " refetch"}, accepted);
    send_beat(address, domain, window[1], 1, 1'b0, 1'b1, {name, " refetch"}, accepted);
  endtask

  task automatic expect_lookup(logic [47:0] address, logic [3:0] domain, bit hit, line_t line, string name,
                               string reason = "");
    int accepted;
    bit seen_hit;
    logic [3:0] seen_count;
    look_up(address, domain, hit, line, name, accepted);
    if (accepted < 0) begin
      return;
    end
    wait_response(accepted, seen_hit, seen_count);
    if (seen_hit !== hit || seen_count !== (hit ? 4'd8 : 4'd0)) begin
      fail($sformatf("lookup of %s: %s with count %0d, expected %s%s", name, seen_hit ? "hit" : "miss", seen_count,
                     hit ? "a hit of 8" : "a miss", reason == "" ? "" : {" ", reason}));
    end
    if (seen_hit !== 1'b1) begin
      refetch(address, domain, name);
    end
  endtask

  // Register port
  // A transfer is made at the aclk edge that ends a cycle with aclk_en high, so valid is raised at the
  // falling edge of that cycle and the edge is cycle + 1.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output int edge_e);
    int waited;
    waited = 0;
    while (!(aclk_en === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!(aclk_en === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      fail($sformatf("AXI write of %h was not taken", address));
      edge_e = -1;
      return;
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    edge_e = cycle + 1;
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_write_response(output int edge_b);
    int waited;
    waited = 0;
    while (!(aclk_en === 1'b1 && s_axi_bvalid === 1'b1) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail("AXI write got no B response");
      edge_b = -1;
      return;
    end
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("AXI write response %b, expected OKAY", s_axi_bresp));
    end
    edge_b = cycle + 1;
    @(negedge clk);
  endtask

  task automatic axi_read_data(logic [11:0] address, output logic [31:0] data);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!(aclk_en === 1'b1 && s_axi_rvalid === 1'b1) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("AXI read of %h got no data", address));
      data = 'x;
      return;
    end
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("AXI read of %h returned %b, expected OKAY", address, s_axi_rresp));
    end
    data = s_axi_rdata;
    @(negedge clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!(aclk_en === 1'b1 && s_axi_arready === 1'b1) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    axi_read_data(address, data);
  endtask

  // A read whose AR transfer is at the given edge
  task automatic axi_read_at(logic [11:0] address, int edge_ar, output logic [31:0] data);
    wait_until_cycle(edge_ar - 1);
    if (aclk_en !== 1'b1) begin
      fail($sformatf("bench: %0d is not an aclk edge", edge_ar));
    end
    if (s_axi_arready !== 1'b1) begin
      fail($sformatf("AR not ready for the read at %0d", edge_ar));
    end
    axi_read_data(address, data);
  endtask

  // OCC, FILLS and DROPS are read after a STATUS read that shows the fill buffer empty.
  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name, string reason = "");
    logic [31:0] status;
    logic [31:0] data;
    status = 32'h8;
    for (int attempt = 0; attempt < 40 && status[3] !== 1'b0; attempt++) begin
      read_register(STATUS, status);
    end
    if (status[3] !== 1'b0) begin
      fail($sformatf("STATUS bit 3 still set before the read of %s, a beat stays in the fill buffer", name));
    end
    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %0d, expected %0d%s", name, data, value, reason == "" ? "" : {" ", reason}));
    end
  endtask

  // Settling
  task automatic settle(string what);
    int waited;
    waited = 0;
    while ((expected_uops.size() != 0 || awaited.size() != 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (expected_uops.size() != 0) begin
      fail($sformatf("%s: %0d expected micro-ops did not come on rn_uop", what, expected_uops.size()));
      expected_uops.delete();
    end
    repeat (8) @(negedge clk);
  endtask

  // Core reset between cases
  // The power-down request drops first, so that the controller comes out of reset on, and rename gets
  // its credits back before the queue is cleared.
  task automatic restart();
    int waited;
    fe_req_valid = 1'b0;
    fl_valid = 1'b0;
    dc_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    pm_sw_off_req = 1'b0;
    hold_credits = 1'b0;
    waited = 0;
    while ((credits_forced || rn_uop_valid !== 8'd0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    waited = 0;
    while (!(fe_req_ready === 1'b1 && fl_ready === 1'b1 && dc_ready === 1'b1 && s_axi_arready === 1'b1 &&
             pm_sw_off_ack === 1'b0) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (fe_req_ready !== 1'b1 || fl_ready !== 1'b1 || dc_ready !== 1'b1 || s_axi_arready !== 1'b1 ||
        pm_sw_off_ack !== 1'b0) begin
      fail("the block did not leave reset with the upper group on");
    end
    expected_uops.delete();
    awaited.delete();
    done_cycles.delete();
    uop_cycle.delete();
    ack_rise = -1;
    check_unknowns = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    first_failure = "";
    test_errors = 0;
    errors_at_start = errors;
    restart();
  endtask

  task automatic end_test();
    int rename_errors;
    settle("end of test");
    rename_errors = errors - errors_at_start - test_errors;
    if (errors == errors_at_start) begin
      $display("PASS %s", test_name);
    end
    else begin
      failed_tests++;
      if (first_failure == "") begin
        first_failure = $sformatf("%0d micro-ops on rn_uop differ from the expected stream", rename_errors);
      end
      $display("FAIL %s: %s%s", test_name, first_failure,
               errors - errors_at_start > 1 ? $sformatf(" (%0d errors in all)", errors - errors_at_start) : "");
    end
  endtask

  function automatic string relative(int event_cycle, int base, string name);
    if (event_cycle < 0) begin
      return "never";
    end
    return $sformatf("in %s%s%0d", name, event_cycle >= base ? "+" : "", event_cycle - base);
  endfunction

  function automatic logic [47:0] new_address(int set);
    return line_address(set, {$urandom(), 5'd0});
  endfunction

  // Test drain_order
  // A command accepted in r+1 runs after the clear of ways 4-7. On an idle block the clear comes by r+16,
  // so the acknowledge rises by r+17, and dc_done comes after it. Set 12 holds domains 1 and 2 in ways 0-7.
  localparam int DRAIN_SET = 12;
  localparam logic [3:0] DRAIN_DOMAINS [8] = '{4'd1, 4'd1, 4'd2, 4'd2, 4'd1, 4'd2, 4'd1, 4'd2};

  task automatic drain_case(bit flush_all);
    string       command;
    line_t       lines [8];
    logic [47:0] addresses [8];
    int          r;
    int          accepted;
    int          rise;
    int          done;

    command = flush_all ? "flush-all" : "domain switch";
    for (int way = 0; way < 8; way++) begin
      lines[way] = random_line();
      addresses[way] = new_address(DRAIN_SET);
      install(addresses[way], DRAIN_DOMAINS[way], lines[way], $sformatf("way %0d", way));
    end
    settle("fills of set 12");
    for (int way = 0; way < 8; way++) begin
      expect_lookup(addresses[way], DRAIN_DOMAINS[way], 1'b1, lines[way], $sformatf("way %0d before the drain", way));
    end
    settle("lookups before the drain");

    // Request in r, command in r+1
    r = cycle + 1;
    wait_until_cycle(r);
    pm_sw_off_req = 1'b1;
    @(negedge clk);
    send_command(flush_all, 4'd2, accepted);
    if (accepted != r + 1) begin
      fail($sformatf("%s accepted in r+%0d, expected in r+1 with dc_ready high during the drain", command,
                     accepted - r));
    end
    wait_for_ack(r + WAIT_LIMIT, rise);
    wait_for_done(accepted, accepted + WAIT_LIMIT, done);
    $display("drain_order: %s in r+1, pm_sw_off_ack %s, dc_done %s", command, relative(rise, r, "r"),
             relative(done, r, "r"));
    if (rise < 0) begin
      fail($sformatf("pm_sw_off_ack still low in r+%0d, expected by r+17", WAIT_LIMIT));
    end
    else if (rise > r + 17) begin
      fail($sformatf("%s in r+1: pm_sw_off_ack rose in r+%0d, expected by r+17 (clear by r+16)", command, rise - r));
    end
    if (done < 0) begin
      fail($sformatf("no dc_done for the %s", command));
    end
    else if (rise >= 0 && done < rise) begin
      fail($sformatf("%s in r+1: dc_done in r+%0d before pm_sw_off_ack in r+%0d, expected the command after the clear",
                     command, done - r, rise - r));
    end
    else if (!flush_all && done < accepted + 65) begin
      fail($sformatf("domain switch done in c+%0d, expected c+65 or later", done - accepted));
    end
    settle("the drain");

    // Ways 4-7 are off, and the switch removed domain 2 from ways 0-3.
    expect_lookup(addresses[0], DRAIN_DOMAINS[0], !flush_all, lines[0], "way 0 (domain 1) after the drain");
    expect_lookup(addresses[3], DRAIN_DOMAINS[3], 1'b0, lines[3], "way 3 (domain 2) after the drain");
    expect_lookup(addresses[4], DRAIN_DOMAINS[4], 1'b0, lines[4], "way 4 (domain 1) after the drain");
    expect_register(occupancy(1), flush_all ? 0 : 2, "OCC[1]");
    expect_register(occupancy(2), 0, "OCC[2]");
  endtask

  task automatic test_drain_order();
    begin_test("drain_order");
    drain_case(1'b0);
    restart();
    drain_case(1'b1);
    end_test();
  endtask

  // Test drain_deadlock
  // Rename keeps its credits, so B1 waits for queue space when the request rises, and B2 and the command
  // come after r. With 160 entries and 48 credits the queue is full after 26 hits.
  localparam int HIT_SET = 3;
  localparam int LOWER_FULL_SET = 20;

  task automatic deadlock_case(bit flush_all);
    string       command;
    line_t       hit_line;
    line_t       first_line;
    line_t       second_line;
    line_t       lower_lines [4];
    logic [47:0] hit_address;
    logic [47:0] first_address;
    logic [47:0] second_address;
    logic [31:0] status;
    int          lookups;
    int          idle;
    int          first_beat;
    int          second_beat;
    int          r;
    int          accepted;
    int          credits_back;
    int          rise;
    int          done;
    int          waited;

    command = flush_all ? "flush-all" : "domain switch";
    hit_line = random_line();
    hit_address = new_address(HIT_SET);
    first_line = random_line();
    second_line = random_line();
    second_address = new_address(7);
    install(hit_address, 4'd1, hit_line, "H");

    // For the switch case B1's set has ways 0-3 taken, so that B1, run with the upper group on, goes to way 4.
    if (flush_all) begin
      first_address = new_address(5);
    end
    else begin
      first_address = new_address(LOWER_FULL_SET);
      for (int way = 0; way < 4; way++) begin
        lower_lines[way] = random_line();
        install(new_address(LOWER_FULL_SET), 4'd4, lower_lines[way], $sformatf("way %0d of set 20", way));
      end
    end
    settle("the fills before the hold");

    // Hits while rename holds its credits
    hold_credits = 1'b1;
    fe_req_vaddr = hit_address;
    fe_req_ctx = CONTEXT;
    fe_req_dom = 4'd1;
    fe_req_priv = PRIVILEGE;
    fe_req_limit = 4'd8;
    fe_req_valid = 1'b1;
    lookups = 0;
    idle = 0;
    while (idle < 16 && lookups < 40) begin
      if (fe_req_ready === 1'b1) begin
        awaited.push_back('{cycle, "H"});
        for (int slot = 0; slot < 8; slot++) begin
          expected_uops.push_back(hit_line[slot]);
        end
        lookups++;
        idle = 0;
      end
      else begin
        idle++;
      end
      @(negedge clk);
    end
    fe_req_valid = 1'b0;
    if (lookups != (QUEUE_DEPTH + RENAME_CREDITS) / 8) begin
      fail($sformatf("%0d hits were accepted before the queue filled, expected %0d", lookups,
                     (QUEUE_DEPTH + RENAME_CREDITS) / 8));
    end
    repeat (6) @(negedge clk);

    // B1 before r, B2 in r+4, the command in r+8, credits back in r+24
    send_beat(first_address, 4'd1, first_line, 8, 1'b1, 1'b1, "B1", first_beat);
    r = first_beat + 3;
    wait_until_cycle(r);
    pm_sw_off_req = 1'b1;
    wait_until_cycle(r + 4);
    send_beat(second_address, 4'd3, second_line, 8, 1'b1, 1'b1, "B2", second_beat);
    if (second_beat != r + 4) begin
      fail($sformatf("B2 accepted in r+%0d, expected in r+4 with one beat held", second_beat - r));
    end
    wait_until_cycle(r + 8);
    send_command(flush_all, 4'd2, accepted);
    credits_back = r + 24;
    wait_until_cycle(credits_back);
    hold_credits = 1'b0;

    wait_for_ack(credits_back + WAIT_LIMIT, rise);
    wait_for_done(accepted, credits_back + WAIT_LIMIT, done);
    $display("drain_deadlock: %s in r+%0d, credits back in r+24, pm_sw_off_ack %s, dc_done %s", command,
             accepted - r, relative(rise, r, "r"), relative(done, r, "r"));
    if (rise < 0 || done < 0) begin
      read_register(STATUS, status);
      fail($sformatf("%s case hangs: %0d cycles after rename returned its credits pm_sw_off_ack is %s, %s, STATUS bit 3 is %b, fe_req_ready %b and dc_ready %b, expected the clear once B1 has run, then B2 and the %s with its dc_done",
                     command, cycle - credits_back, rise < 0 ? "still low" : "high", done < 0 ? "no dc_done came" :
                     "dc_done came", status[3], fe_req_ready, dc_ready, command));
      return;
    end
    if (done < rise) begin
      fail($sformatf("dc_done of the %s in r+%0d before pm_sw_off_ack in r+%0d, expected the command after the clear",
                     command, done - r, rise - r));
    end
    settle("the drain");
    waited = 0;
    while (!(fe_req_ready === 1'b1 && dc_ready === 1'b1) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (fe_req_ready !== 1'b1 || dc_ready !== 1'b1) begin
      fail($sformatf("fe_req_ready %b and dc_ready %b after the drain, expected both high", fe_req_ready, dc_ready));
    end

    // After a flush-all nothing is left, but B2 was installed before it. After the switch of domain 2,
    // H and B2 stay in ways 0-3 and B1 went with way 4.
    if (flush_all) begin
      expect_register(fills(3), 1, "FILLS[3]", "(B2 installed before the flush-all)");
      expect_register(occupancy(3), 0, "OCC[3]");
      expect_register(occupancy(1), 0, "OCC[1]");
      expect_lookup(second_address, 4'd3, 1'b0, second_line, "B2 after the flush-all");
    end
    else begin
      expect_register(occupancy(1), 1, "OCC[1]", "(H in way 0, B1 cleared with way 4)");
      expect_register(occupancy(3), 1, "OCC[3]", "(B2 in ways 0-3)");
      expect_lookup(second_address, 4'd3, 1'b1, second_line, "B2 after the drain", "in ways 0-3");
      expect_lookup(hit_address, 4'd1, 1'b1, hit_line, "H after the drain");
      expect_lookup(first_address, 4'd1, 1'b0, first_line, "B1 after the drain", "(way 4, cleared)");
    end
  endtask

  task automatic test_drain_deadlock();
    begin_test("drain_deadlock");
    deadlock_case(1'b1);
    restart();
    deadlock_case(1'b0);
    end_test();
  endtask

  // Test flush_order
  // L is a line of domain 1 in way 0 of set 9, the write sets bit 7 of WAY_DISABLE and the switch is of
  // domain 2.
  localparam int FLUSH_SET = 9;

  task automatic flush_during_switch(bit with_beats);
    line_t       line;
    line_t       new_lines [2];
    logic [47:0] address;
    logic [47:0] new_addresses [2];
    int          switch_accepted;
    int          edge_e;
    int          edge_b;
    int          accepted;
    int          beats [2];
    int          done;
    bit          seen_hit;
    logic [3:0]  seen_count;

    line = random_line();
    address = new_address(FLUSH_SET);
    install(address, 4'd1, line, "L");
    settle("the fill of L");

    send_command(1'b0, 4'd2, switch_accepted);
    wait_until_cycle(switch_accepted + 6);
    axi_write(WAY_DISABLE, 32'h80, edge_e);
    axi_write_response(edge_b);
    if (done_after(switch_accepted) >= 0) begin
      fail("bench: the walk ended before the B transfer");
    end
    wait_until_cycle(edge_b);

    if (!with_beats) begin
      look_up(address, 4'd1, 1'b0, line, "L", accepted);
      wait_response(accepted, seen_hit, seen_count);
      wait_for_done(switch_accepted, switch_accepted + WAIT_LIMIT, done);
      $display("flush_order: switch in c, write at c+%0d, B transfer at c+%0d, dc_done in e = c+%0d, lookup of L in e%s%0d",
               edge_e - switch_accepted, edge_b - switch_accepted, done - switch_accepted,
               accepted >= done ? "+" : "", accepted - done);
      if (accepted >= 0 && seen_hit !== 1'b0) begin
        fail($sformatf("(a) lookup of L accepted in e%s%0d hit with count %0d, expected a miss after the WAY_DISABLE flush",
                       accepted >= done ? "+" : "", accepted - done, seen_count));
      end
      if (seen_hit !== 1'b1) begin
        refetch(address, 4'd1, "L");
      end
      settle("lookup of L");
      expect_register(hits(1), 0, "HITS[1]", "(the lookup of L comes after the flush)");
      expect_register(occupancy(1), 0, "OCC[1]", "(L flushed)");
      return;
    end

    // Beats of new lines of domain 1 during the walk
    for (int index = 0; index < 2; index++) begin
      new_lines[index] = random_line();
      new_addresses[index] = new_address(14 + index);
      send_beat(new_addresses[index], 4'd1, new_lines[index], 8, 1'b1, 1'b1, $sformatf("N%0d", index + 1), beats[index]);
    end
    wait_for_done(switch_accepted, switch_accepted + WAIT_LIMIT, done);
    $display("flush_order: switch in c, B transfer at c+%0d, beats in c+%0d and c+%0d, dc_done in c+%0d",
             edge_b - switch_accepted, beats[0] - switch_accepted, beats[1] - switch_accepted, done - switch_accepted);
    if (done >= 0 && beats[1] >= done) begin
      fail("bench: the beats were not accepted during the walk");
    end
    settle("beats N1 and N2");
    expect_register(occupancy(1), 2, "(b) OCC[1]", "(N1 and N2 kept after the flush, L flushed)");
    for (int index = 0; index < 2; index++) begin
      expect_lookup(new_addresses[index], 4'd1, 1'b1, new_lines[index], $sformatf("(b) N%0d", index + 1),
                    "(accepted after the B transfer, so installed after the flush)");
    end
  endtask

  // The write on an idle block, and a switch whose handshake falls in the flush's first cycle E+2
  task automatic flush_before_switch();
    line_t       line;
    logic [47:0] address;
    int          edge_e;
    int          edge_b;
    int          switch_accepted;
    int          accepted;
    int          done;
    bit          seen_hit;
    logic [3:0]  seen_count;

    line = random_line();
    address = new_address(FLUSH_SET);
    install(address, 4'd1, line, "L");
    settle("the fill of L");

    axi_write(WAY_DISABLE, 32'h80, edge_e);
    fork
      begin
        axi_write_response(edge_b);
        look_up(address, 4'd1, 1'b0, line, "L", accepted);
      end
      begin
        wait_until_cycle(edge_e + 2);
        send_command(1'b0, 4'd2, switch_accepted);
      end
    join
    wait_response(accepted, seen_hit, seen_count);
    wait_for_done(switch_accepted, switch_accepted + WAIT_LIMIT, done);
    $display("flush_order: write at E, switch in E+%0d, B transfer at E+%0d, dc_done in E+%0d, lookup of L in E+%0d",
             switch_accepted - edge_e, edge_b - edge_e, done - edge_e, accepted - edge_e);
    if (switch_accepted != edge_e + 2) begin
      $display("flush_order: note that the switch was not accepted in E+2");
    end
    if (accepted >= 0 && seen_hit !== 1'b0) begin
      fail($sformatf("(c) switch in E+%0d: lookup of L accepted in e%s%0d hit with count %0d, expected a miss after the WAY_DISABLE flush",
                     switch_accepted - edge_e, accepted >= done ? "+" : "", accepted - done, seen_count));
    end
    if (seen_hit !== 1'b1) begin
      refetch(address, 4'd1, "L");
    end
    settle("lookup of L");
    expect_register(hits(1), 0, "(c) HITS[1]", "(the lookup of L comes after the flush)");
  endtask

  task automatic test_flush_order();
    begin_test("flush_order");
    flush_during_switch(1'b0);
    restart();
    flush_during_switch(1'b1);
    restart();
    flush_before_switch();
    end_test();
  endtask

  // Test flush_status
  // A read after E+2 is only held to bit 2 while fe_req_ready is still low for the flush, because the end
  // of the flush is seen at that port alone.
  task automatic status_after_write(logic [31:0] value, int offset);
    logic [31:0] status;
    int          edge_e;
    int          edge_b;

    axi_write(WAY_DISABLE, value, edge_e);
    fork
      axi_write_response(edge_b);
      axi_read_at(STATUS, edge_e + offset, status);
    join
    repeat (4) @(negedge clk);
    $display("flush_status: idle block, STATUS at E+%0d bit 2 %b, fe_req_ready low in %s", offset, status[2],
             ready_lows(edge_e, edge_e + 8));
    if (offset == 2 && status[2] !== 1'b1) begin
      fail("STATUS read at E+2 after a change of WAY_DISABLE on an idle block shows bit 2 clear, expected set until the flush is done");
    end
    else if (offset > 2 && request_ready[edge_e + offset + 1] == 1'b0 && status[2] !== 1'b1) begin
      fail($sformatf("STATUS read at E+%0d shows bit 2 clear while the flush still holds fe_req_ready low, expected set",
                     offset));
    end
  endtask

  function automatic string ready_lows(int first, int last);
    string cycles = "";
    for (int index = first; index <= last; index++) begin
      if (request_ready.exists(index) && !request_ready[index]) begin
        cycles = {cycles, $sformatf(" E+%0d", index - first)};
      end
    end
    return cycles == "" ? "no cycle" : cycles.substr(1, cycles.len() - 1);
  endfunction

  task automatic test_flush_status();
    line_t       line;
    logic [31:0] status;
    int          switch_accepted;
    int          start;
    int          length;
    int          done;
    int          edge_e;
    int          edge_b;

    begin_test("flush_status");
    line = random_line();
    install(new_address(FLUSH_SET), 4'd1, line, "L");
    settle("the fill of L");

    // Idle block, reads at E+2 and E+4 after two changes
    status_after_write(32'h80, 2);
    settle("the first write");
    status_after_write(32'h40, 4);
    settle("the second write");
    read_register(STATUS, status);
    if (status[2] !== 1'b0) begin
      fail("STATUS bit 2 still set long after the flush");
    end

    // A switch of domain 2 on the idle block gives its length e - c. The second one starts so that e falls
    // on an aclk edge, which takes the STATUS read.
    send_command(1'b0, 4'd2, switch_accepted);
    wait_for_done(switch_accepted, switch_accepted + WAIT_LIMIT, done);
    if (done < 0) begin
      fail("no dc_done for the domain switch");
      end_test();
      return;
    end
    length = done - switch_accepted;
    settle("the first switch");
    start = cycle + 2;
    if ((aclk_en === 1'b1) != (((start + length - 1 - cycle) % 2) == 0)) begin
      start++;
    end
    wait_until_cycle(start);
    send_command(1'b0, 4'd2, switch_accepted);
    if (switch_accepted != start) begin
      fail($sformatf("bench: the switch was accepted in %0d, planned for %0d", switch_accepted, start));
    end
    wait_until_cycle(switch_accepted + 10);
    axi_write(WAY_DISABLE, 32'h00, edge_e);
    axi_write_response(edge_b);
    axi_read_at(STATUS, switch_accepted + length, status);
    wait_for_done(switch_accepted, switch_accepted + WAIT_LIMIT, done);
    $display("flush_status: switch in c, write at c+%0d, dc_done in e = c+%0d, STATUS at c+%0d bit 2 %b",
             edge_e - switch_accepted, done - switch_accepted, length, status[2]);
    if (done != switch_accepted + length) begin
      fail($sformatf("bench: dc_done in c+%0d, the first switch took %0d cycles", done - switch_accepted, length));
    end
    else if (status[2] !== 1'b1) begin
      fail("STATUS read at the dc_done cycle e of a switch with a WAY_DISABLE change waiting shows bit 2 clear, expected set until the flush is done");
    end
    settle("the second switch");
    end_test();
  endtask

  // Test beat_slot
  // The beat accepted in r was held when the drain started, so the drain does not hold it. It enters in
  // r+2, and its line register in k+2 puts the first micro-op on rn_uop in k+6.
  task automatic test_beat_slot();
    line_t       line;
    logic [47:0] address;
    int          r;
    int          accepted;
    int          first;
    int          rise;

    begin_test("beat_slot");
    line = random_line();
    address = new_address(11);
    r = cycle + 1;
    wait_until_cycle(r);
    pm_sw_off_req = 1'b1;
    send_beat(address, 4'd1, line, 8, 1'b1, 1'b1, "the beat", accepted);
    if (accepted != r) begin
      fail($sformatf("beat accepted in r+%0d, expected in r", accepted - r));
    end
    while (!uop_cycle.exists(line[0]) && cycle < r + 40) begin
      @(negedge clk);
    end
    first = uop_cycle.exists(line[0]) ? uop_cycle[line[0]] : -1;
    wait_for_ack(r + WAIT_LIMIT, rise);
    $display("beat_slot: beat and request in r, first micro-op %s, pm_sw_off_ack %s", relative(first, r, "r"),
             relative(rise, r, "r"));
    if (first < 0) begin
      fail("the beat's micro-ops did not come on rn_uop by r+40");
    end
    else if (first != r + 8) begin
      fail($sformatf("first micro-op of the beat on rn_uop in r+%0d (slot r+%0d), expected r+8 (slot r+2)", first - r,
                     first - r - 6));
    end
    if (rise < 0) begin
      fail("pm_sw_off_ack did not rise");
    end
    settle("the beat");
    expect_lookup(address, 4'd1, 1'b1, line, "the beat's line after the drain", "in way 0");
    end_test();
  endtask

  // Change of WAY_DISABLE
  // E is planned at least four cycles ahead, so that aclk_en is high in E-1.
  function automatic int plan_edge();
    int planned;
    planned = cycle + 4;
    if ((aclk_en === 1'b1) != (((planned - 1 - cycle) % 2) == 0)) begin
      planned++;
    end
    return planned;
  endfunction

  // A command held by hand from its cycle up to the limit rather than by send_command, so that a hang is
  // reported with the case that caused it.
  task automatic present_command(bit flush_all, int presented, int limit, output int accepted);
    accepted = -1;
    wait_until_cycle(presented);
    dc_op = flush_all;
    dc_dom = 4'd2;
    dc_valid = 1'b1;
    while (dc_ready !== 1'b1 && cycle < limit) begin
      @(negedge clk);
    end
    if (dc_ready === 1'b1) begin
      accepted = cycle;
      @(negedge clk);
    end
    dc_valid = 1'b0;
  endtask

  // After a sequence, STATUS bit 2 must clear and both ready outputs return.
  task automatic check_settled(string label, int planned, output logic [31:0] status);
    int waited;
    status = 32'h4;
    for (int attempt = 0; attempt < 40 && status[2] !== 1'b0; attempt++) begin
      read_register(STATUS, status);
    end
    if (status[2] !== 1'b0) begin
      fail($sformatf("%s: STATUS bit 2 still set in E+%0d, after the sequence", label,
                     cycle - planned));
    end
    waited = 0;
    while (!(fe_req_ready === 1'b1 && dc_ready === 1'b1) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (fe_req_ready !== 1'b1 || dc_ready !== 1'b1) begin
      fail($sformatf("%s: fe_req_ready %b and dc_ready %b after the sequence, expected both high", label,
                     fe_req_ready, dc_ready));
    end
  endtask

  // A command accepted up to r finishes before the clear, and one accepted later after it.
  function automatic void check_clear_order(string label, int planned, int r, int accepted, int done, int rise);
    if (accepted <= r && done >= rise) begin
      fail($sformatf("%s: accepted %s, up to r, but dc_done %s is not before pm_sw_off_ack %s", label,
                     relative(accepted, planned, "E"), relative(done, planned, "E"), relative(rise, planned, "E")));
    end
    else if (accepted > r && done < rise) begin
      fail($sformatf("%s: accepted %s, after r, but dc_done %s comes before pm_sw_off_ack %s", label,
                     relative(accepted, planned, "E"), relative(done, planned, "E"), relative(rise, planned, "E")));
    end
  endfunction

  // Test drain_race
  // A change of WAY_DISABLE takes effect in E+1, with nothing in flight and no beat held. The power-down
  // request rises in r and the command is first presented in p, each of them three cycles either side of
  // E+1. L is a line of domain 1 in way 0 that the flush of the change removes.
  // The rule for writes to WAY_DISABLE covers lookups and beats alone, so a command may be running at the
  // write and the request may be up already, and no combination is left out. The bench sends no lookup or
  // beat from the write until long after its B transfer.
  localparam int RACE_SET = 26;

  task automatic race_case(bit flush_all, int request_offset, int command_offset);
    string       label;
    line_t       line;
    line_t       new_line;
    logic [47:0] address;
    logic [47:0] new_line_address;
    logic [31:0] status;
    int          edge_e;
    int          edge_b;
    int          planned;
    int          r;
    int          presented;
    int          limit;
    int          accepted;
    int          flush_start;
    int          rise;
    int          done;
    bit          ready_e2;
    bit          low_expected;

    line = random_line();
    address = new_address(RACE_SET);
    install(address, 4'd1, line, "L");
    settle("the fill of L");
    expect_lookup(address, 4'd1, 1'b1, line, "L before the write", "in way 0");
    settle("the lookup of L");

    planned = plan_edge();
    r = planned + 1 + request_offset;
    presented = planned + 1 + command_offset;
    limit = planned + WAIT_LIMIT;
    label = $sformatf("%s, request %s, command presented %s", flush_all ? "flush-all" : "domain switch",
                      relative(r, planned, "E"), relative(presented, planned, "E"));

    // Write, request and command
    fork
      begin
        wait_until_cycle(planned - 1);
        axi_write(WAY_DISABLE, 32'h80, edge_e);
        axi_write_response(edge_b);
      end
      begin
        wait_until_cycle(r);
        pm_sw_off_req = 1'b1;
      end
      begin
        present_command(flush_all, presented, limit, accepted);
      end
      begin
        wait_until_cycle(planned + 2);
        ready_e2 = dc_ready === 1'b1;
      end
    join
    if (edge_e != planned) begin
      fail($sformatf("bench: %s: the write's transfer was at %0d, planned for %0d", label, edge_e, planned));
      return;
    end

    wait_for_ack(limit, rise);
    done = -1;
    if (accepted >= 0) begin
      wait_for_done(accepted, limit, done);
    end
    $display("drain_race: %s: accepted %s, pm_sw_off_ack %s, dc_done %s, dc_ready in E+2 %b", label,
             relative(accepted, planned, "E"), relative(rise, planned, "E"), relative(done, planned, "E"), ready_e2);

    // Hang
    if (rise < 0 || accepted < 0 || done < 0) begin
      fail($sformatf("%s: the block hangs, in E+%0d pm_sw_off_ack is %b, the command %s, fe_req_ready %b and dc_ready %b, expected the acknowledge, one dc_done and both ready again",
                     label, cycle - planned, pm_sw_off_ack, accepted < 0 ? "was never accepted" :
                     done < 0 ? $sformatf("accepted %s has no dc_done", relative(accepted, planned, "E")) :
                     "is done", fe_req_ready, dc_ready));
      return;
    end

    // Handshake
    // The flush starts in E+2, or in the dc_done cycle of a command that runs or is taken then, and no
    // command is accepted in the cycle after its start.
    if (presented <= planned + 1 && accepted != presented) begin
      fail($sformatf("%s: accepted %s, expected in the cycle it was presented", label,
                     relative(accepted, planned, "E")));
    end
    if (presented == planned + 2) begin
      if (r == planned + 1 && accepted <= planned + 2) begin
        fail($sformatf("%s: accepted in E+2, expected after the flush, which goes first when the drain starts in E+2",
                       label));
      end
      else if (r != planned + 1 && accepted != planned + 2) begin
        fail($sformatf("%s: accepted %s, expected in E+2 ahead of the flush", label, relative(accepted, planned, "E")));
      end
    end
    flush_start = (accepted <= planned + 2 && done >= planned + 2) ? done : planned + 2;
    if (flush_start == planned + 2 && accepted == planned + 3) begin
      fail($sformatf("%s: accepted in E+3, while the flush that started in E+2 runs", label));
    end

    // dc_ready in E+2
    low_expected = r == planned + 1 || (accepted <= planned + 1 && done >= planned + 2);
    if (ready_e2 == low_expected) begin
      fail($sformatf("%s: dc_ready %s in E+2, expected %s%s", label, ready_e2 ? "high" : "low",
                     low_expected ? "low" : "high", r == planned + 1 ? " with the drain starting in E+2" : ""));
    end

    // Clear against the command
    check_clear_order(label, planned, r, accepted, done, rise);
    // Up to E the change is not yet in effect in r, so with no command running the clear is due by r+16.
    if (rise < r + 2) begin
      fail($sformatf("%s: pm_sw_off_ack %s, expected r+2 or later", label, relative(rise, planned, "E")));
    end
    else if (r <= planned && (accepted > r || done < r) && rise > r + 17) begin
      fail($sformatf("%s: pm_sw_off_ack in r+%0d with no command running in r, expected by r+17", label, rise - r));
    end

    // STATUS bits 0 and 2 and the ready outputs
    check_settled(label, planned, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS bit 0 clear with pm_sw_off_ack high", label));
    end

    // Lookups after the sequence
    // With the upper group off, N goes to way 0 again.
    expect_lookup(address, 4'd1, 1'b0, line, {"L after ", label}, "(flushed)");
    new_line = random_line();
    new_line_address = new_address(RACE_SET);
    install(new_line_address, 4'd1, new_line, "N");
    settle("the fill of N");
    expect_lookup(new_line_address, 4'd1, 1'b1, new_line, {"N after ", label}, "in way 0");
    expect_register(occupancy(1), 1, "OCC[1]", {"(N alone) after ", label});

    if (done_cycles.size() != 1) begin
      fail($sformatf("%s: %0d dc_done pulses, expected exactly one", label, done_cycles.size()));
    end
  endtask

  // The combination of the fault comes first for each command, so that a hang there leads the report.
  task automatic test_drain_race();
    int request_offset;
    int command_offset;

    begin_test("drain_race");
    for (int command = 0; command < 2; command++) begin
      for (int index = -1; index < 49; index++) begin
        request_offset = index < 0 ? 0 : index / 7 - 3;
        command_offset = index < 0 ? 1 : index % 7 - 3;
        if (index >= 0 && request_offset == 0 && command_offset == 1) begin
          continue;
        end
        if (command > 0 || index >= 0) begin
          restart();
        end
        race_case(command == 1, request_offset, command_offset);
      end
    end
    end_test();
  endtask

  // Test change_beat
  // A change of WAY_DISABLE takes effect in E+1 with nothing in flight, and a single-beat window of domain 1
  // is accepted in b. A beat accepted up to E+1 is held when the change starts to hold the pipeline in E+2,
  // so it runs ahead of the flush, which then removes its line. A beat accepted in E+2 runs after the flush
  // and keeps its line, unless a flush-all command accepted after it removes it. Alone, the beat of E+1 enters in E+3 and its first micro-op is on rn_uop in E+9.
  // Some cases add a command of domain 2 presented in p, or also a power-down request rising in r, and are
  // judged by the rules of the command and the request as well.
  localparam int BEAT_SET = 34;
  localparam int NO_COMMAND = -1;
  localparam int NO_REQUEST = 99;

  task automatic beat_case(int command, int beat_offset, int command_offset, int request_offset);
    string       label;
    line_t       line;
    logic [47:0] address;
    logic [31:0] status;
    int          edge_e;
    int          edge_b;
    int          planned;
    int          b;
    int          presented;
    int          r;
    int          limit;
    int          beat_accepted;
    int          accepted;
    int          first;
    int          done;
    int          rise;
    bit          ahead;
    bit          removed;

    line = random_line();
    address = new_address(BEAT_SET);
    planned = plan_edge();
    b = planned + 1 + beat_offset;
    presented = planned + 1 + command_offset;
    r = planned + 1 + request_offset;
    limit = planned + WAIT_LIMIT;
    ahead = b <= planned + 1;
    label = {"beat ", relative(b, planned, "E")};
    if (command != NO_COMMAND) begin
      label = {label, ", ", command == 1 ? "flush-all" : "domain switch", " presented ", relative(presented, planned, "E")};
    end
    if (request_offset != NO_REQUEST) begin
      label = {label, ", request ", relative(r, planned, "E")};
    end

    // Write, beat, command and request
    accepted = -1;
    beat_accepted = -1;
    fork
      begin
        wait_until_cycle(planned - 1);
        axi_write(WAY_DISABLE, 32'h80, edge_e);
        axi_write_response(edge_b);
      end
      begin
        wait_until_cycle(b);
        send_beat(address, 4'd1, line, 8, 1'b1, 1'b1, label, beat_accepted);
      end
      begin
        if (command != NO_COMMAND) begin
          present_command(command == 1, presented, limit, accepted);
        end
      end
      begin
        if (request_offset != NO_REQUEST) begin
          wait_until_cycle(r);
          pm_sw_off_req = 1'b1;
        end
      end
    join
    if (edge_e != planned || beat_accepted != b) begin
      fail($sformatf("bench: %s: the write's transfer was at %0d and the beat accepted in %0d, planned for %0d and %0d",
                     label, edge_e, beat_accepted, planned, b));
      return;
    end

    while (!uop_cycle.exists(line[0]) && cycle < limit) begin
      @(negedge clk);
    end
    first = uop_cycle.exists(line[0]) ? uop_cycle[line[0]] : -1;
    done = -1;
    if (accepted >= 0) begin
      wait_for_done(accepted, limit, done);
    end
    rise = -1;
    if (request_offset != NO_REQUEST) begin
      wait_for_ack(limit, rise);
    end
    $display("change_beat: %s: first micro-op %s, command accepted %s, dc_done %s, pm_sw_off_ack %s", label,
             relative(first, planned, "E"), relative(accepted, planned, "E"), relative(done, planned, "E"),
             relative(rise, planned, "E"));

    // Hang
    if (first < 0 || (command != NO_COMMAND && done < 0) || (request_offset != NO_REQUEST && rise < 0)) begin
      fail($sformatf("%s: the block hangs, in E+%0d the beat %s, the command %s, pm_sw_off_ack %b, fe_req_ready %b and dc_ready %b",
                     label, cycle - planned, first < 0 ? "has not entered" : "has entered",
                     command == NO_COMMAND ? "was not sent" : accepted < 0 ? "was never accepted" :
                     done < 0 ? "has no dc_done" : "is done", pm_sw_off_ack, fe_req_ready, dc_ready));
      return;
    end

    // Slot and handshake
    // A beat ahead of the flush and of any command enters in b+2, and its line register in k+2 puts the
    // first micro-op on rn_uop in k+6. A beat accepted in or after a command's handshake enters in e+1 at
    // the earliest, and one ahead of the command enters before e.
    if (ahead && (command == NO_COMMAND || b < accepted) && request_offset == NO_REQUEST && first != b + 8) begin
      fail($sformatf("%s: first micro-op on rn_uop %s (slot %s), expected %s (slot %s)", label,
                     relative(first, planned, "E"), relative(first - 6, planned, "E"), relative(b + 8, planned, "E"),
                     relative(b + 2, planned, "E")));
    end
    if (command != NO_COMMAND && b >= accepted && first - 6 < done + 1) begin
      fail($sformatf("%s: slot %s, before e+1 of the command accepted %s with dc_done %s", label,
                     relative(first - 6, planned, "E"), relative(accepted, planned, "E"), relative(done, planned, "E")));
    end
    if (command != NO_COMMAND && b < accepted && first - 6 >= done) begin
      fail($sformatf("%s: slot %s, not before dc_done %s of the command accepted %s after the beat", label,
                     relative(first - 6, planned, "E"), relative(done, planned, "E"), relative(accepted, planned, "E")));
    end
    if (command != NO_COMMAND && request_offset == NO_REQUEST && presented <= planned + 2 && accepted != presented) begin
      fail($sformatf("%s: command accepted %s, expected in the cycle it was presented", label,
                     relative(accepted, planned, "E")));
    end
    if (command != NO_COMMAND && request_offset != NO_REQUEST) begin
      check_clear_order(label, planned, r, accepted, done, rise);
    end

    // STATUS bit 2 and the ready outputs
    check_settled(label, planned, status);
    if (done_cycles.size() != (command == NO_COMMAND ? 0 : 1)) begin
      fail($sformatf("%s: %0d dc_done pulses, expected %0d", label, done_cycles.size(), command == NO_COMMAND ? 0 : 1));
    end

    // The beat's line after the flush
    // A flush-all command accepted after the beat removes the line as well.
    removed = ahead || (command == 1 && b < accepted);
    settle({"the beat of ", label});
    expect_lookup(address, 4'd1, !removed, line, {"the beat's line after ", label},
                  ahead ? "(removed by the flush of the change)" : removed ? "(removed by the flush-all)" :
                  "(installed after the flushes)");
  endtask

  // The cases of the fault come first, so that a hang there leads the report. Then the neighbouring cycles
  // of beat and command for both commands, the beat alone in E to E+2, and the request three cycles either
  // side of E+1 with the beat in E+1 and the command in E+2.
  task automatic test_change_beat();
    int cases [$][4];

    begin_test("change_beat");
    cases.push_back('{0, 0, 1, NO_REQUEST});
    cases.push_back('{1, 0, 1, NO_REQUEST});
    cases.push_back('{NO_COMMAND, 0, 0, NO_REQUEST});
    for (int command = 0; command < 2; command++) begin
      for (int beat_offset = -1; beat_offset <= 1; beat_offset++) begin
        for (int command_offset = 0; command_offset <= 2; command_offset++) begin
          if (beat_offset != 0 || command_offset != 1) begin
            cases.push_back('{command, beat_offset, command_offset, NO_REQUEST});
          end
        end
      end
    end
    cases.push_back('{NO_COMMAND, -1, 0, NO_REQUEST});
    cases.push_back('{NO_COMMAND, 1, 0, NO_REQUEST});
    for (int command = 0; command < 2; command++) begin
      for (int request_offset = -3; request_offset <= 3; request_offset++) begin
        cases.push_back('{command, 0, 1, request_offset});
      end
    end

    foreach (cases[index]) begin
      if (index > 0) begin
        restart();
      end
      beat_case(cases[index][0], cases[index][1], cases[index][2], cases[index][3]);
    end
    end_test();
  endtask

  // Run
  initial begin
    string selected;
    bit    known;
    selected = "all";
    void'($value$plusargs("test=%s", selected));
    known = 1'b0;
    if (selected == "all" || selected == "drain_order") begin
      test_drain_order();
      known = 1'b1;
    end
    if (selected == "all" || selected == "drain_deadlock") begin
      test_drain_deadlock();
      known = 1'b1;
    end
    if (selected == "all" || selected == "flush_order") begin
      test_flush_order();
      known = 1'b1;
    end
    if (selected == "all" || selected == "flush_status") begin
      test_flush_status();
      known = 1'b1;
    end
    if (selected == "all" || selected == "beat_slot") begin
      test_beat_slot();
      known = 1'b1;
    end
    if (selected == "all" || selected == "drain_race") begin
      test_drain_race();
      known = 1'b1;
    end
    if (selected == "all" || selected == "change_beat") begin
      test_change_beat();
      known = 1'b1;
    end
    if (!known) begin
      $display("BENCH FAIL");
      $error("no test is named %s", selected);
    end
    else if (failed_tests > 0) begin
      $display("BENCH FAIL");
      $error("%0d of the tests failed", failed_tests);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
