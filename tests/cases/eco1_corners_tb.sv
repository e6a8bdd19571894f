// ECO 1 corners that the locked isolation test leaves open, run against the reference model
`timescale 1ns/1ps

module eco1_corners_tb;
  import uoc_model_pkg::*;

  localparam int RENAME_CREDITS = 48;

  // clock, 952 ps
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.476 clk = ~clk;
  end

  // ports
  logic         rst_n;
  logic         aclk_en;
  logic         fe_req_valid;
  logic         fe_req_ready;
  logic [47:0]  fe_req_vaddr;
  logic [11:0]  fe_req_ctx;
  logic [3:0]   fe_req_dom;
  logic [1:0]   fe_req_priv;
  logic [3:0]   fe_req_limit;
  logic         fe_rsp_valid;
  logic         fe_rsp_hit;
  logic [3:0]   fe_rsp_count;
  logic         fe_flush;
  logic         fl_valid;
  logic         fl_ready;
  logic [47:0]  fl_vaddr;
  logic [11:0]  fl_ctx;
  logic [3:0]   fl_dom;
  logic [1:0]   fl_priv;
  logic [3:0]   fl_count;
  logic [3:0]   fl_deliver;
  logic         fl_first;
  logic         fl_last;
  logic [511:0] fl_uops;
  logic         dc_valid;
  logic         dc_ready;
  logic         dc_op;
  logic [3:0]   dc_dom;
  logic         dc_done;
  logic [7:0]   rn_uop_valid;
  logic [511:0] rn_uop;
  logic [3:0]   rn_credit;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         pm_sw_off_req;
  logic         pm_sw_off_ack;
  logic         pm_iso_en;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  larkana_uoc dut (.*);

  uoc_model model;

  // ---------------------------------------------------------------------------------------------------
  // results: checks are counted into the open case, and a case passes when none of its checks failed

  longint cycle;
  longint watchdog_cycles;
  int     checks_run;
  int     checks_failed;
  int     messages;
  int     cases_passed;
  int     cases_failed;
  int     stray_failures;
  bit     case_open;
  string  case_name;
  int     case_failures;
  string  case_first;
  string  case_context;
  string  first_failure;
  bit     trace;
  int     max_messages;

  function automatic void check(bit ok, string what);
    checks_run++;
    if (ok)
      return;
    checks_failed++;
    if (checks_failed == 1)
      first_failure = $sformatf("cycle %0d: %s", cycle, what);
    if (case_open) begin
      case_failures++;
      if (case_failures == 1)
        case_first = $sformatf("cycle %0d: %s", cycle, what);
    end else begin
      stray_failures++;
    end
    if (messages < max_messages)
      $display("CHECK FAIL cycle %0d: %s%s", cycle, case_open ? {"[", case_name, "] "} : "", what);
    messages++;
  endfunction

  function automatic void case_begin(string name);
    case_open = 1;
    case_name = name;
    case_failures = 0;
    case_first = "";
    case_context = "";
  endfunction

  function automatic void case_end();
    if (case_failures == 0) begin
      cases_passed++;
      $display("PASS %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL %s: %0d checks failed%s, first at %s", case_name, case_failures, case_context, case_first);
    end
    case_open = 0;
  endfunction

  function automatic void finish_run();
    int failed_total;
    failed_total = cases_failed + ((stray_failures > 0) ? 1 : 0);
    $display("%0d cycles, %0d checks, %0d failed checks", cycle, checks_run, checks_failed);
    if (stray_failures > 0)
      $display("%0d failed checks outside any case", stray_failures);
    $display("eco1_corners: %0d passed, %0d failed", cases_passed, failed_total);
    if (failed_total == 0 && cases_passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (cases_passed == 0 && failed_total == 0)
        $display("no case ran");
      else
        $display("first failing check: %s", first_failure);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // agents

  typedef struct {
    logic [47:0] vaddr;
    logic [3:0]  dom;
    longint      at;
  } lookup_job_t;

  typedef struct {
    logic [47:0]  vaddr;
    logic [3:0]   dom;
    logic [511:0] uops;
    longint       at;
  } beat_job_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          check_value;
  } axi_job_t;

  lookup_job_t fe_jobs [$];
  beat_job_t   fl_jobs [$];
  bit          dc_jobs [$];
  axi_job_t    axi_jobs [$];

  longint fe_last_accept;
  longint fl_last_accept;
  int     dc_outstanding;
  bit     done_seen;
  int     line_serial;

  // AXI master, one write and one read at a time
  bit          aclk_phase;
  bit          write_busy;
  bit          read_busy;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  bit          write_applied;
  axi_job_t    write_job;
  axi_job_t    read_job;
  bit          read_expect_okay;
  logic [31:0] read_expect;
  logic [31:0] last_read_data;
  int          reads_done;
  int          writes_done;

  // isolation pulse: pm_iso_en high in this cycle alone
  longint iso_pulse_at;
  bit     iso_previous;

  // rename: every credit comes back in the cycle after its micro-op
  int     credits_owed;
  int     taken_now;
  longint uops_sent;
  longint credits_returned;

  // outputs of the current cycle
  bit          checks_on;
  bit          fe_ready_seen;
  bit          fl_ready_seen;
  bit          dc_ready_seen;
  bit          aw_ready_seen;
  bit          w_ready_seen;
  bit          ar_ready_seen;
  bit          b_valid_seen;
  bit          r_valid_seen;
  logic [1:0]  b_resp_seen;
  logic [1:0]  r_resp_seen;
  logic [31:0] r_data_seen;

  // the last cycle in which the block's pipeline held a beat in slot k (its tag read)
  longint rtl_slot;

  function automatic logic [511:0] make_uops(int id);
    logic [511:0] uops;
    for (int i = 0; i < 8; i++)
      uops[64*i +: 64] = {32'(id), 8'(i), 8'h3C, 16'(id * 11 + i)};
    return uops;
  endfunction

  function automatic logic [47:0] make_vaddr(int tag, int set);
    logic [47:0] vaddr;
    vaddr = '0;
    vaddr[47:11] = 37'(tag);
    vaddr[10:5] = 6'(set);
    return vaddr;
  endfunction

  function automatic void lookup(logic [47:0] vaddr, logic [3:0] dom, longint at = 0);
    lookup_job_t job;
    job.vaddr = vaddr;
    job.dom = dom;
    job.at = at;
    fe_jobs.push_back(job);
  endfunction

  // a one-beat window of eight micro-ops, all delivered
  function automatic void fill(logic [47:0] vaddr, logic [3:0] dom, longint at = 0);
    beat_job_t job;
    line_serial++;
    job.vaddr = vaddr;
    job.dom = dom;
    job.uops = make_uops(line_serial);
    job.at = at;
    fl_jobs.push_back(job);
  endfunction

  function automatic void drive_idle_inputs();
    rst_n = 1'b0;
    aclk_en = 1'b0;
    fe_req_valid = 1'b0;
    fe_req_vaddr = '0;
    fe_req_ctx = '0;
    fe_req_dom = '0;
    fe_req_priv = '0;
    fe_req_limit = 4'd8;
    fe_flush = 1'b0;
    fl_valid = 1'b0;
    fl_vaddr = '0;
    fl_ctx = '0;
    fl_dom = '0;
    fl_priv = '0;
    fl_count = 4'd8;
    fl_deliver = 4'd15;
    fl_first = 1'b1;
    fl_last = 1'b1;
    fl_uops = '0;
    dc_valid = 1'b0;
    dc_op = 1'b0;
    dc_dom = '0;
    rn_credit = '0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    pm_sw_off_req = 1'b0;
    pm_iso_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endfunction

  // inputs of the current cycle, sampled at the edge that ends it
  function automatic void present();
    fe_req_valid = fe_jobs.size() > 0 && cycle >= fe_jobs[0].at;
    if (fe_req_valid) begin
      fe_req_vaddr = fe_jobs[0].vaddr;
      fe_req_dom = fe_jobs[0].dom;
    end
    fl_valid = fl_jobs.size() > 0 && cycle >= fl_jobs[0].at;
    if (fl_valid) begin
      fl_vaddr = fl_jobs[0].vaddr;
      fl_dom = fl_jobs[0].dom;
      fl_uops = fl_jobs[0].uops;
    end
    dc_valid = dc_jobs.size() > 0;
    if (dc_valid)
      dc_op = dc_jobs[0];
    pm_iso_en = (cycle == iso_pulse_at);

    // the AXI inputs move only in cycles that end in an aclk edge
    aclk_en = aclk_phase;
    if (aclk_phase) begin
      if (!write_busy && !read_busy && axi_jobs.size() > 0) begin
        axi_job_t job;
        job = axi_jobs.pop_front();
        if (job.write) begin
          write_job = job;
          write_busy = 1;
          aw_done = 0;
          w_done = 0;
          write_applied = 0;
        end else begin
          read_job = job;
          read_busy = 1;
          ar_done = 0;
        end
      end
      s_axi_awvalid = write_busy && !aw_done;
      s_axi_wvalid = write_busy && !w_done;
      s_axi_arvalid = read_busy && !ar_done;
      if (write_busy) begin
        s_axi_awaddr = write_job.address;
        s_axi_wdata = write_job.data;
      end
      if (read_busy)
        s_axi_araddr = read_job.address;
    end
  endfunction

  function automatic void drive_credits();
    int give;
    give = (credits_owed > 8) ? 8 : credits_owed;
    if (!checks_on)
      give = 0;
    credits_owed -= give;
    credits_returned += give;
    rn_credit = 4'(give);
    credits_owed += taken_now;
  endfunction

  // handshakes of the cycle, in acceptance order: lookup, command, beat; then AXI, isolation and the model
  function automatic void accept();
    if (fe_req_valid && fe_ready_seen) begin
      model.accept_lookup(cycle, fe_req_vaddr, fe_req_ctx, fe_req_dom, fe_req_priv, fe_req_limit);
      void'(fe_jobs.pop_front());
      fe_last_accept = cycle;
    end
    if (dc_valid && dc_ready_seen) begin
      model.accept_command(cycle, dc_op, dc_dom);
      void'(dc_jobs.pop_front());
      dc_outstanding++;
    end
    if (fl_valid && fl_ready_seen) begin
      model.accept_fill(cycle, fl_vaddr, fl_ctx, fl_dom, fl_priv, fl_count, fl_deliver, fl_first, fl_last, fl_uops);
      void'(fl_jobs.pop_front());
      fl_last_accept = cycle;
    end
    if (done_seen && dc_outstanding == 0)
      model.command_done();
    done_seen = 0;

    if (aclk_en)
      accept_axi();
    aclk_phase = ~aclk_phase;

    model.set_iso(cycle, pm_iso_en);
    if (!pm_iso_en && iso_previous)
      model.power_restored(cycle);
    iso_previous = pm_iso_en;
    model.tick(cycle);
  endfunction

  function automatic void accept_axi();
    logic [31:0] value;
    if (!checks_on)
      return;
    if (b_valid_seen && s_axi_bready) begin
      check(write_busy && write_applied, "RTL: write response with no write outstanding");
      check(b_resp_seen == 2'b00, $sformatf("RTL: bresp %0d for the write of 0x%08h to 0x%03h", b_resp_seen,
                                            write_job.data, write_job.address));
      write_busy = 0;
      writes_done++;
    end
    if (r_valid_seen && s_axi_rready) begin
      check(read_busy && ar_done, "RTL: read response with no read outstanding");
      check(r_resp_seen == (read_expect_okay ? 2'b00 : 2'b10), $sformatf("RTL: rresp %0d for the read of 0x%03h",
                                                                         r_resp_seen, read_job.address));
      if (read_job.check_value)
        check(r_data_seen === read_expect, $sformatf("RTL: %s read %0d (0x%08h), the model gives %0d",
                                                     register_name(read_job.address), r_data_seen, r_data_seen,
                                                     read_expect));
      last_read_data = r_data_seen;
      read_busy = 0;
      reads_done++;
    end
    if (s_axi_arvalid && ar_ready_seen) begin
      ar_done = 1;
      read_expect_okay = model.read_register(read_job.address, 32'h0, cycle, value);
      read_expect = value;
    end
    if (s_axi_awvalid && aw_ready_seen)
      aw_done = 1;
    if (s_axi_wvalid && w_ready_seen)
      w_done = 1;
    if (write_busy && aw_done && w_done && !write_applied) begin
      check(model.write_register(write_job.address, write_job.data, 4'hF) == 1'b1,
            $sformatf("model: write to 0x%03h refused", write_job.address));
      write_applied = 1;
    end
  endfunction

  function automatic string register_name(logic [11:0] address);
    int d;
    d = address[5:2];
    if (address == 12'h00C)
      return "DROPS";
    if (address >= 12'h180 && address < 12'h1C0)
      return $sformatf("OCC[%0d]", d);
    if (address >= 12'h240 && address < 12'h280)
      return $sformatf("FILLS[%0d]", d);
    if (address >= 12'h200 && address < 12'h240)
      return $sformatf("HITS[%0d]", d);
    return $sformatf("register 0x%03h", address);
  endfunction

  // outputs of the current cycle against the model
  function automatic void observe();
    response_t rsp;
    int n;
    fe_ready_seen = (fe_req_ready === 1'b1);
    fl_ready_seen = (fl_ready === 1'b1);
    dc_ready_seen = (dc_ready === 1'b1);
    aw_ready_seen = (s_axi_awready === 1'b1);
    w_ready_seen = (s_axi_wready === 1'b1);
    ar_ready_seen = (s_axi_arready === 1'b1);
    b_valid_seen = (s_axi_bvalid === 1'b1);
    r_valid_seen = (s_axi_rvalid === 1'b1);
    b_resp_seen = s_axi_bresp;
    r_resp_seen = s_axi_rresp;
    r_data_seen = s_axi_rdata;
    taken_now = 0;

    if (cycle > watchdog_cycles) begin
      check(0, "watchdog: the run did not end in time");
      finish_run();
    end
    if (!checks_on)
      return;

    if ($isunknown({fe_req_ready, fe_rsp_valid, fl_ready, dc_ready, dc_done, rn_uop_valid, s_axi_awready,
                    s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, pm_sw_off_ack}))
      check(0, "RTL: unknown value on a control output");
    check(pm_sw_off_ack === 1'b0, "RTL: pm_sw_off_ack high with no power-down requested");

    // white-box: slot k of a beat is the cycle in which its tag read is in the pipeline's first stage
    if (dut.u_lookup.s1_valid === 1'b1 && dut.u_lookup.s1_fill === 1'b1)
      rtl_slot = cycle;

    // responses
    if (model.response_due(cycle, rsp)) begin
      check(fe_rsp_valid === 1'b1, $sformatf("RTL: no response for the lookup accepted in cycle %0d", rsp.accepted));
      if (fe_rsp_valid === 1'b1) begin
        check(fe_rsp_hit === rsp.hit, $sformatf("RTL: lookup of cycle %0d: hit %0b, the model gives %0b", rsp.accepted,
                                                fe_rsp_hit, rsp.hit));
        check(fe_rsp_count === rsp.count, $sformatf("RTL: lookup of cycle %0d: count %0d, the model gives %0d",
                                                    rsp.accepted, fe_rsp_count, rsp.count));
      end
    end else begin
      check(fe_rsp_valid !== 1'b1, "RTL: response with no live lookup four cycles before");
    end

    // micro-ops, in order, with a credit for each
    n = $countones(rn_uop_valid);
    check((rn_uop_valid & (rn_uop_valid + 8'd1)) == 8'd0, $sformatf("RTL: valid lanes not contiguous: %08b", rn_uop_valid));
    check(uops_sent + n - credits_returned <= RENAME_CREDITS, "RTL: micro-op sent without a credit");
    for (int i = 0; i < n; i++) begin
      if (model.stream.size() == 0) begin
        check(0, $sformatf("RTL: micro-op 0x%016h in lane %0d, the model has none", rn_uop[64*i +: 64], i));
      end else begin
        uop_t u;
        u = model.stream.pop_front();
        check(rn_uop[64*i +: 64] === u.data, $sformatf("RTL: lane %0d: micro-op 0x%016h, the model gives 0x%016h (accepted in cycle %0d)",
                                                      i, rn_uop[64*i +: 64], u.data, u.accepted));
      end
    end
    uops_sent += n;
    taken_now = n;

    // commands
    if (dc_done === 1'b1) begin
      check(dc_outstanding > 0, "RTL: dc_done with no command outstanding");
      if (dc_outstanding > 0)
        dc_outstanding--;
      done_seen = 1;
    end

    model.end_of_cycle(cycle);
  endfunction

  event engine_start;
  event cycle_end;

  initial begin
    @(engine_start);
    forever begin
      @(negedge clk);
      accept();
      cycle++;
      observe();
      drive_credits();
      present();
      ->cycle_end;
    end
  end

  task automatic step();
    @(cycle_end);
  endtask

  task automatic steps(int n);
    repeat (n) step();
  endtask

  function automatic bit agents_idle();
    return fe_jobs.size() == 0 && fl_jobs.size() == 0 && dc_jobs.size() == 0 && dc_outstanding == 0 &&
           axi_jobs.size() == 0 && !write_busy && !read_busy;
  endfunction

  task automatic wait_idle(int settle = 4);
    longint start;
    start = cycle;
    while (!(agents_idle() && model.idle())) begin
      step();
      if (cycle - start > 1000) begin
        check(0, $sformatf("traffic not drained after 1000 cycles (lookups %0d, beats %0d, model ops %0d, micro-ops %0d)",
                           fe_jobs.size(), fl_jobs.size(), model.pending.size(), model.stream.size()));
        fe_jobs.delete();
        fl_jobs.delete();
        model.pending.delete();
        model.responses.delete();
        model.stream.delete();
        break;
      end
    end
    steps(settle);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    axi_job_t job;
    int base;
    job = '{write: 1, address: address, data: data, check_value: 0};
    base = writes_done;
    axi_jobs.push_back(job);
    while (writes_done == base && cycle <= watchdog_cycles)
      step();
    steps(4);
  endtask

  // a read compared with the model unless check_value is 0; the value is left in last_read_data
  task automatic axi_read(logic [11:0] address, bit check_value = 1);
    axi_job_t job;
    int base;
    job = '{write: 0, address: address, data: 32'h0, check_value: check_value};
    base = reads_done;
    axi_jobs.push_back(job);
    while (reads_done == base && cycle <= watchdog_cycles)
      step();
  endtask

  task automatic set_allow(int dom, logic [7:0] mask);
    axi_write(12'h100 + 12'(4 * dom), {24'b0, mask});
  endtask

  task automatic set_quota(int dom, int lines);
    axi_write(12'h140 + 12'(4 * dom), 32'(lines));
  endtask

  task automatic flush_all();
    wait_idle(2);
    dc_jobs.push_back(1'b1);
    wait_idle(4);
  endtask

  // OCC of every domain, as a move can land on the wrong owner, and the counters of the case
  task automatic read_figures(int dom_a, int dom_b);
    wait_idle(4);
    for (int d = 0; d < 16; d++)
      axi_read(12'h180 + 12'(4 * d));
    axi_read(12'h240 + 12'(4 * dom_a));
    if (dom_b >= 0)
      axi_read(12'h240 + 12'(4 * dom_b));
    axi_read(12'h00C);
  endtask

  // a lookup on its own; the model's answer is checked against the one the interface text gives, and the
  // block's response and micro-ops against the model's
  task automatic probe(logic [47:0] vaddr, logic [3:0] dom, bit expect_hit, string what);
    int way;
    wait_idle(2);
    way = model.find_way(make_key(vaddr, 12'h0, dom, 2'b0), vaddr[10:5], model.enabled_ways(cycle));
    check((way >= 0) == expect_hit, $sformatf("model: %s expected to %s", what, expect_hit ? "hit" : "miss"));
    lookup(vaddr, dom);
    wait_idle(2);
  endtask

  // white-box: valid and LRU rows of a set in the block against the model
  function automatic void compare_rows(int set, string what);
    logic [7:0] model_valid;
    for (int w = 0; w < 8; w++)
      model_valid[w] = model.valid[set][w];
    check(dut.u_lookup.valid_q[set] === model_valid,
          $sformatf("white-box: valid bits of set %0d %08b, the model has %08b, %s", set, dut.u_lookup.valid_q[set],
                    model_valid, what));
    check(dut.u_lookup.lru_q[set] === model.lru[set],
          $sformatf("white-box: LRU bits (b6..b0) of set %0d %07b, the model has %07b, %s", set, dut.u_lookup.lru_q[set],
                    model.lru[set], what));
  endfunction

  // The end of every case: HITS, FILLS and DROPS read and compared with the model, and the valid and LRU
  // rows of all 64 sets compared through the hierarchy. A difference fails the case, and the model then
  // takes the block's counters and LRU rows, so that the next case starts from equal state (a flush-all
  // clears valid bits and OCC in both, but neither counters nor LRU bits).
  task automatic sync_state();
    logic [7:0] model_valid;
    wait_idle(4);
    for (int d = 0; d < 16; d++) begin
      axi_read(12'h200 + 12'(4 * d));
      model.hits[d] = last_read_data;
      axi_read(12'h240 + 12'(4 * d));
      model.fills[d] = last_read_data;
    end
    axi_read(12'h00C);
    model.drops = last_read_data;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 8; w++)
        model_valid[w] = model.valid[s][w];
      check(dut.u_lookup.valid_q[s] === model_valid,
            $sformatf("white-box: valid bits of set %0d %08b, the model has %08b, at the end of the case", s,
                      dut.u_lookup.valid_q[s], model_valid));
      check(dut.u_lookup.lru_q[s] === model.lru[s],
            $sformatf("white-box: LRU bits (b6..b0) of set %0d %07b, the model has %07b, at the end of the case", s,
                      dut.u_lookup.lru_q[s], model.lru[s]));
      model.lru[s] = dut.u_lookup.lru_q[s];
    end
  endtask

  // The pseudo-LRU encoding of the interface text, written apart from the model's
  function automatic logic [6:0] text_touch(logic [6:0] bits, int way);
    logic [2:0] w;
    w = 3'(way);
    bits[0] = ~w[2];
    if (w[2]) begin
      bits[2] = ~w[1];
      bits[5 + w[1]] = ~w[0];
    end else begin
      bits[1] = ~w[1];
      bits[3 + w[1]] = ~w[0];
    end
    return bits;
  endfunction

  function automatic int text_walk(logic [6:0] bits, logic [7:0] candidates);
    bit upper;
    bit right;
    bit odd;
    int pair;
    if (candidates == 8'h00)
      return -1;
    if (candidates[3:0] != 4'h0 && candidates[7:4] != 4'h0)
      upper = bits[0];
    else
      upper = candidates[7:4] != 4'h0;
    if (upper) begin
      if (candidates[5:4] != 2'b00 && candidates[7:6] != 2'b00)
        right = bits[2];
      else
        right = candidates[7:6] != 2'b00;
    end else begin
      if (candidates[1:0] != 2'b00 && candidates[3:2] != 2'b00)
        right = bits[1];
      else
        right = candidates[3:2] != 2'b00;
    end
    pair = (upper ? 2 : 0) + (right ? 1 : 0);
    if (candidates[2 * pair] && candidates[2 * pair + 1])
      odd = bits[3 + pair];
    else
      odd = candidates[2 * pair + 1];
    return 2 * pair + (odd ? 1 : 0);
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // a beat accepted in cycle b with pm_iso_en high in cycle k+offset alone, where k is its slot

  longint pulse_b;
  longint pulse_k;
  string  pulse_context;

  task automatic pulsed_beat(logic [47:0] vaddr, logic [3:0] dom, int offset, bit lookup_beside,
                             logic [47:0] hit_line, logic [3:0] hit_dom, string what);
    wait_idle(4);
    pulse_b = cycle + 8;
    pulse_k = pulse_b + (lookup_beside ? 5 : 2);
    fill(vaddr, dom, pulse_b);
    if (lookup_beside)
      lookup(hit_line, hit_dom, pulse_b);
    iso_pulse_at = pulse_k + offset;
    pulse_context = $sformatf(" (beat in cycle %0d, slot k %0d, pm_iso_en in %0d, so iso_q in %0d)", pulse_b, pulse_k,
                              iso_pulse_at, iso_pulse_at + 1);
    case_context = pulse_context;
    if (trace)
      $display("TRACE %s: beat in %0d, slot k %0d, pm_iso_en in %0d", what, pulse_b, pulse_k, iso_pulse_at);
    while (cycle < pulse_k + 8)
      step();
    iso_pulse_at = -1000;
    check(fl_last_accept == pulse_b, $sformatf("beat accepted in cycle %0d, not %0d, so the offset was not reached",
                                               fl_last_accept, pulse_b));
    if (lookup_beside)
      check(fe_last_accept == pulse_b, $sformatf("lookup accepted in cycle %0d, not %0d", fe_last_accept, pulse_b));
    check(model.last_slot == pulse_k, $sformatf("model: slot k %0d, expected %0d", model.last_slot, pulse_k));
    check(rtl_slot == pulse_k, $sformatf("white-box: the block's slot k %0d, expected %0d", rtl_slot, pulse_k));
    wait_idle(4);
  endtask

  function automatic string offset_text(int offset);
    return $sformatf("pm_iso_en in k%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic void expect_model_occ(int dom, int lines, string what);
    check(model.occupancy[dom] == lines, $sformatf("model: OCC[%0d] %0d, the interface text gives %0d (%s)", dom,
                                                   model.occupancy[dom], lines, what));
  endfunction

  function automatic void expect_model_counts(int dom, int unsigned fills_before, int unsigned drops_before,
                                              int fills_add, int drops_add, string what);
    check(model.fills[dom] == fills_before + fills_add && model.drops == drops_before + drops_add,
          $sformatf("model: FILLS[%0d] +%0d and DROPS +%0d, the interface text gives +%0d and +%0d (%s)", dom,
                    model.fills[dom] - fills_before, model.drops - drops_before, fills_add, drops_add, what));
  endfunction

  int unique_tag;

  function automatic int next_tag();
    unique_tag++;
    return unique_tag;
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // way: kind 0 a beat into invalid way w beside its own line in way 0 (domain 6, ALLOW 0x01 | way w);
  // kind 1 a beat evicting domain 7's line in way w, own line in way 0 (domain 8, ALLOW 0x01 | way w);
  // kind 2 kind 1 with a lookup accepted beside the beat, so k = b+5.
  // quota: then, without a flush-all, QUOTA of the beat's domain one above the OCC that the text gives,
  // a beat into an empty set that it must allow and one more that it must refuse, and for kinds 1 and 2
  // QUOTA[0] of 1 and a beat of domain 0 that it must allow (an owner read through closed clamps is 0).

  task automatic way_case(int kind, int w, int offset, bit with_quota);
    int          dom;
    int          other;
    int          set;
    int          lines;
    bit          early;
    bit          narrowed;
    logic [47:0] own;
    logic [47:0] other_line;
    logic [47:0] line;
    logic [47:0] hit_line;
    int unsigned fills_before;
    int unsigned fills_other;
    int unsigned drops_before;
    string       what;

    dom = (kind == 0) ? 6 : 8;
    other = 7;
    set = 2 + (w - 4) * 13 + (kind * 9 + offset + 4) % 13;
    own = make_vaddr(next_tag(), set);
    other_line = make_vaddr(next_tag(), set);
    line = make_vaddr(next_tag(), set);
    hit_line = make_vaddr(next_tag(), 60);
    case (kind)
      0:       what = $sformatf("way %0d: beat into invalid way %0d", w, w);
      1:       what = $sformatf("way %0d: beat evicting domain 7 in way %0d", w, w);
      default: what = $sformatf("way %0d: beat evicting domain 7 in way %0d, k = b+5", w, w);
    endcase
    what = {what, ", ", offset_text(offset)};
    case_begin(what);

    flush_all();
    if (kind != 0)
      fill(other_line, 4'(other));
    fill(own, 4'(dom));
    if (kind == 2)
      fill(hit_line, 4'd9);
    wait_idle(4);
    check(model.holds(own, 0, 4'(dom), 0) == 0, "model: own line not in way 0 before the beat");
    if (kind != 0)
      check(model.holds(other_line, 0, 4'(other), 0) == w, $sformatf("model: domain 7's line not in way %0d before the beat", w));
    fills_before = model.fills[dom];
    fills_other = model.fills[other];
    drops_before = model.drops;

    pulsed_beat(line, 4'(dom), offset, kind == 2, hit_line, 4'd9, what);

    // iso_q in k-1 or earlier: before the beat; in k or k+1: ways 0-3; in k+2: cancelled; later: removed
    early = offset <= -2;
    narrowed = offset == -1 || offset == 0;
    lines = early ? 2 : 1;
    expect_model_occ(dom, lines, "the beat's domain");
    expect_model_occ(0, 0, "domain 0");
    if (kind != 0)
      expect_model_occ(other, 0, "the evicted domain");
    expect_model_counts(dom, fills_before, drops_before, 1, 0, "the beat");
    check(model.fills[other] == fills_other, "model: FILLS[7] moved");
    if (early)
      check(model.holds(line, 0, 4'(dom), 0) == w, $sformatf("model: an early pulse left the beat out of way %0d", w));

    read_figures(dom, (kind == 0) ? -1 : other);
    compare_rows(set, "after the pulse");
    probe(line, 4'(dom), early || narrowed, "beat line");
    probe(own, 4'(dom), !narrowed, "own way-0 line");
    if (kind != 0)
      probe(other_line, 4'(other), 0, "domain 7's line");
    compare_rows(set, "after the probes");
    sync_state();
    case_end();

    if (!with_quota)
      return;

    // the occupancy left by the pulse, carried into later quota decisions
    begin
      logic [47:0] allowed;
      logic [47:0] refused;
      logic [47:0] domain0;
      case_begin({"quota after ", what});
      case_context = {" after the pulse of", pulse_context};
      allowed = make_vaddr(next_tag(), 61);
      refused = make_vaddr(next_tag(), 62);
      domain0 = make_vaddr(next_tag(), 63);
      set_quota(dom, lines + 1);
      fills_before = model.fills[dom];
      drops_before = model.drops;
      fill(allowed, 4'(dom));
      wait_idle(4);
      expect_model_counts(dom, fills_before, drops_before, 1, 0, $sformatf("a beat at OCC %0d under QUOTA %0d", lines, lines + 1));
      fill(refused, 4'(dom));
      wait_idle(4);
      expect_model_counts(dom, fills_before, drops_before, 1, 1, $sformatf("a beat at OCC %0d under QUOTA %0d", lines + 1, lines + 1));
      if (kind != 0) begin
        int unsigned fills_zero;
        set_quota(0, 1);
        fills_zero = model.fills[0];
        fill(domain0, 4'd0);
        wait_idle(4);
        check(model.fills[0] == fills_zero + 1, "model: a beat of domain 0 under QUOTA 1 was not installed");
      end
      read_figures(dom, (kind == 0) ? -1 : 0);
      probe(allowed, 4'(dom), 1, "line that the quota allows");
      probe(refused, 4'(dom), 0, "line that the quota refuses");
      if (kind != 0) begin
        probe(domain0, 4'd0, 1, "domain 0 line under QUOTA 1");
        set_quota(0, 512);
      end
      set_quota(dom, 512);
      compare_rows(61, "quota beats");
      compare_rows(62, "quota beats");
      compare_rows(63, "quota beats");
      sync_state();
      case_end();
    end
  endtask

  // ---------------------------------------------------------------------------------------------------
  // dup: the beat's own key held in way w (domain 10).
  // variant 0: ALLOW 0x01 | way w, another line of the domain in way 0;
  // variant 1: ALLOW of way w alone;
  // variant 2: ALLOW 0x01 | way w, no other line, QUOTA 1, so the held line alone puts the domain at quota.
  // The text leaves open whether the restriction to ways 0-3 in slots k and k+1 also applies to the
  // duplicate compare. The figures expected here for a pulse in k-1 or k are the model's reading (it does),
  // so a failure there on the block alone, with the model matching these figures, is a disagreement to
  // report, not a settled fault. Variant 2 also depends on the quota decision that the atquota group
  // isolates.

  task automatic dup_case(int variant, int w, int offset);
    int          dom;
    int          set;
    int          lines;
    bit          early;
    bit          narrowed;
    bit          installs;
    logic [47:0] held;
    logic [47:0] own;
    logic [7:0]  allow;
    int unsigned fills_before;
    int unsigned drops_before;
    int          fills_add;
    int          drops_add;
    string       what;

    dom = 10;
    set = 2 + (w - 4) * 13 + (variant * 9 + offset + 4) % 13;
    held = make_vaddr(next_tag(), set);
    own = make_vaddr(next_tag(), set);
    allow = (variant == 1) ? 8'(1 << w) : 8'(8'h01 | (1 << w));
    case (variant)
      0:       what = $sformatf("dup: duplicate held in way %0d, own line in way 0", w);
      1:       what = $sformatf("dup: duplicate held in way %0d, ALLOW of way %0d alone", w, w);
      default: what = $sformatf("dup: duplicate held in way %0d is the domain's only line, QUOTA 1", w);
    endcase
    what = {what, ", ", offset_text(offset)};
    case_begin(what);

    flush_all();
    set_allow(dom, 8'(1 << w));
    fill(held, 4'(dom));
    wait_idle(4);
    set_allow(dom, allow);
    if (variant == 0) begin
      fill(own, 4'(dom));
      wait_idle(4);
    end
    if (variant == 2)
      set_quota(dom, 1);
    check(model.holds(held, 0, 4'(dom), 0) == w, $sformatf("model: held line not in way %0d before the beat", w));
    fills_before = model.fills[dom];
    drops_before = model.drops;

    pulsed_beat(held, 4'(dom), offset, 0, '0, '0, what);

    early = offset <= -2;
    narrowed = offset == -1 || offset == 0;
    // early: the held line is cleared before the compare, so the beat installs; narrowed (the model's
    // reading): the compare does not see ways 4-7, so the beat installs in way 0 or finds no usable way;
    // later: a duplicate, dropped silently, and the pulse then clears the held line
    if (early)
      installs = 1;
    else if (narrowed)
      installs = variant != 1;
    else
      installs = 0;
    fills_add = installs ? 1 : 0;
    drops_add = (narrowed && variant == 1) ? 1 : 0;
    lines = (installs ? 1 : 0) + ((variant == 0 && !narrowed) ? 1 : 0);
    expect_model_occ(dom, lines, "the beat's domain");
    expect_model_counts(dom, fills_before, drops_before, fills_add, drops_add, "the beat");

    read_figures(dom, -1);
    compare_rows(set, "after the pulse");
    probe(held, 4'(dom), installs, "the beat's line");
    if (variant == 0)
      probe(own, 4'(dom), !narrowed, "own way-0 line");
    compare_rows(set, "after the probes");
    if (variant == 2)
      set_quota(dom, 512);
    set_allow(dom, 8'hFF);
    sync_state();
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------------
  // atquota: domain 11 with QUOTA 1 holds one line, in way w of one set, and a beat of a new key into an
  // empty set, with ALLOW 0x01 | way w. A pulse in k-1 or k clears the held line and its occupancy in slot k
  // or k+1, the slot of the quota decision. The text does not say whether that decision sees the clear;
  // the model applies the clear first (the beat installs in way 0), and that is what is expected here.

  task automatic atquota_case(int w, int offset);
    int          dom;
    int          set_held;
    int          set_beat;
    bit          early;
    bit          narrowed;
    bit          installs;
    logic [47:0] held;
    logic [47:0] line;
    int unsigned fills_before;
    int unsigned drops_before;
    string       what;

    dom = 11;
    set_held = 2 + (w - 4) * 13 + (offset + 4);
    set_beat = set_held + 1;
    held = make_vaddr(next_tag(), set_held);
    line = make_vaddr(next_tag(), set_beat);
    what = $sformatf("atquota: domain at QUOTA 1 through its line in way %0d, beat into an empty set, %s", w,
                     offset_text(offset));
    case_begin(what);

    flush_all();
    set_allow(dom, 8'(1 << w));
    fill(held, 4'(dom));
    wait_idle(4);
    set_allow(dom, 8'(8'h01 | (1 << w)));
    set_quota(dom, 1);
    check(model.holds(held, 0, 4'(dom), 0) == w, $sformatf("model: held line not in way %0d before the beat", w));
    fills_before = model.fills[dom];
    drops_before = model.drops;

    pulsed_beat(line, 4'(dom), offset, 0, '0, '0, what);

    early = offset <= -2;
    narrowed = offset == -1 || offset == 0;
    installs = early || narrowed;
    expect_model_occ(dom, installs ? 1 : 0, "the beat's domain");
    expect_model_counts(dom, fills_before, drops_before, installs ? 1 : 0, installs ? 0 : 1, "the beat");

    read_figures(dom, -1);
    compare_rows(set_held, "after the pulse");
    compare_rows(set_beat, "after the pulse");
    probe(line, 4'(dom), installs, "the beat's line");
    probe(held, 4'(dom), 0, "the held line");
    set_quota(dom, 512);
    set_allow(dom, 8'hFF);
    sync_state();
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------------
  // lru: a full set of domain 13, steered by hits so that the walk picks way w, then a beat of domain 12 with
  // pm_iso_en in k+1, so that iso_q cancels its install in k+2. The text says the cancelled install touches
  // the pseudo-LRU state. That touch writes b0, b2 and the leaf of w's pair. A later walk reads b0 only
  // with a valid way in 4-7, b2 only with valid ways in both of their pairs, and a leaf only with both ways
  // of its pair valid. Every way of 4-7 is invalid after the pulse, and each install that makes one valid
  // again writes b0, b2 and its own leaf, so no later victim choice can tell the touch from none. A later
  // victim choice shows only that the touch left b1, b3 and b4 alone; the touch itself is seen in the LRU row,
  // compared through the hierarchy with the model and with the text's encoding.

  task automatic lru_case(int w);
    int          set;
    int          victim;
    logic [47:0] lines [8];
    logic [47:0] line;
    logic [47:0] later;
    logic [6:0]  bits_before;
    logic [6:0]  bits_after;
    logic [6:0]  bits;
    int          lower_way;
    int unsigned fills_before;
    int unsigned drops_before;
    string       what;

    set = 40 + w;
    what = $sformatf("lru: install into way %0d cancelled in k+2, then a victim among ways 0-3", w);
    case_begin(what);

    flush_all();
    for (int i = 0; i < 8; i++) begin
      lines[i] = make_vaddr(next_tag(), set);
      fill(lines[i], 4'd13);
    end
    wait_idle(4);
    for (int i = 0; i < 8; i++)
      check(model.holds(lines[i], 0, 4'd13, 0) == i, $sformatf("model: filler line %0d not in way %0d", i, i));

    // hits on w^1 (leaf of w's pair to w), w^2 (b2 to w's pair) and a lower way (b0 to ways 4-7)
    lower_way = (w + 1) % 4;
    bits = model.lru[set];
    probe(lines[w ^ 1], 4'd13, 1, "filler line, steering hit");
    bits = text_touch(bits, w ^ 1);
    probe(lines[w ^ 2], 4'd13, 1, "filler line, steering hit");
    bits = text_touch(bits, w ^ 2);
    probe(lines[lower_way], 4'd13, 1, "filler line, steering hit");
    bits = text_touch(bits, lower_way);
    bits_before = model.lru[set];
    check(bits_before == bits, $sformatf("model: LRU bits %07b after the hits, the text gives %07b", bits_before, bits));
    check(text_walk(bits_before, 8'hFF) == w, $sformatf("steering: the text's walk picks way %0d, not %0d",
                                                        text_walk(bits_before, 8'hFF), w));
    compare_rows(set, "after the steering hits");

    line = make_vaddr(next_tag(), set);
    fills_before = model.fills[12];
    drops_before = model.drops;
    pulsed_beat(line, 4'd12, 1, 0, '0, '0, what);

    bits_after = text_touch(bits_before, w);
    check(bits_after != bits_before, "the touch of way w would not change the row, so the case shows nothing");
    check(model.last_way == w && !model.last_installed,
          $sformatf("model: victim %0d installed %0b, expected way %0d cancelled", model.last_way, model.last_installed, w));
    check(model.lru[set] == bits_after, $sformatf("model: LRU bits %07b after the cancelled install, the text gives %07b",
                                                  model.lru[set], bits_after));
    expect_model_counts(12, fills_before, drops_before, 1, 0, "the cancelled install");
    expect_model_occ(13, 4, "the filler domain");
    expect_model_occ(12, 0, "the cancelled beat's domain");
    read_figures(12, 13);
    compare_rows(set, "after the cancelled install");
    check(dut.u_lookup.lru_q[set] === bits_after,
          $sformatf("white-box: LRU bits %07b after the cancelled install, the text gives %07b (before %07b)",
                    dut.u_lookup.lru_q[set], bits_after, bits_before));
    probe(line, 4'd12, 0, "the cancelled line");

    // a later victim choice: domain 12 restricted to ways 0-3, all valid, below quota
    set_allow(12, 8'h0F);
    victim = text_walk(bits_after, 8'h0F);
    later = make_vaddr(next_tag(), set);
    fill(later, 4'd12);
    wait_idle(4);
    check(model.last_way == victim && model.last_installed,
          $sformatf("model: later victim way %0d, the text's walk gives way %0d", model.last_way, victim));
    read_figures(12, 13);
    compare_rows(set, "after the later install");
    probe(later, 4'd12, 1, "the later line");
    for (int i = 0; i < 4; i++)
      probe(lines[i], 4'd13, i != victim, "filler line after the later install");
    set_allow(12, 8'hFF);
    sync_state();
    case_end();
  endtask

  // ---------------------------------------------------------------------------------------------------

  task automatic initial_reset();
    drive_idle_inputs();
    repeat (3) @(negedge clk);
    model.reset();
    ->engine_start;
    steps(8);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    steps(2);
    checks_on = 1'b1;
    steps(8);
  endtask

  string group;
  int    ways_mask;

  function automatic bit run_group(string name);
    return group == "all" || group == name;
  endfunction

  initial begin
    cycle = 0;
    watchdog_cycles = 400000;
    checks_run = 0;
    checks_failed = 0;
    messages = 0;
    cases_passed = 0;
    cases_failed = 0;
    stray_failures = 0;
    case_open = 0;
    first_failure = "";
    fe_last_accept = -1;
    fl_last_accept = -1;
    dc_outstanding = 0;
    done_seen = 0;
    line_serial = 0;
    aclk_phase = 0;
    write_busy = 0;
    read_busy = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    write_applied = 0;
    reads_done = 0;
    writes_done = 0;
    last_read_data = '0;
    iso_pulse_at = -1000;
    iso_previous = 0;
    credits_owed = 0;
    taken_now = 0;
    uops_sent = 0;
    credits_returned = 0;
    checks_on = 0;
    rtl_slot = -1;
    unique_tag = 32'h2000;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_messages=%d", max_messages))
      max_messages = 60;
    if (!$value$plusargs("group=%s", group))
      group = "all";
    if (!$value$plusargs("ways=%h", ways_mask))
      ways_mask = 8'hF0;
    model = new();

    initial_reset();
    case_begin("bring-up: reset and register defaults");
    axi_read(12'h000);
    for (int d = 0; d < 16; d++)
      axi_read(12'h180 + 12'(4 * d));
    case_end();

    if (!(group inside {"all", "way", "quota", "dup", "atquota", "lru"}))
      check(0, {"unknown group ", group});

    if (run_group("way") || run_group("quota")) begin
      for (int w = 4; w < 8; w++) begin
        if (!ways_mask[w])
          continue;
        case_begin($sformatf("setup: ALLOW for way %0d", w));
        set_allow(6, 8'(8'h01 | (1 << w)));
        set_allow(7, 8'(1 << w));
        set_allow(8, 8'(8'h01 | (1 << w)));
        case_end();
        for (int kind = 0; kind < 3; kind++)
          for (int offset = -4; offset <= 4; offset++)
            way_case(kind, w, offset, run_group("quota"));
      end
      case_begin("setup: ALLOW back to 0xFF");
      set_allow(6, 8'hFF);
      set_allow(7, 8'hFF);
      set_allow(8, 8'hFF);
      case_end();
    end

    if (run_group("dup"))
      for (int w = 4; w < 8; w++)
        if (ways_mask[w])
          for (int variant = 0; variant < 3; variant++)
            for (int offset = -4; offset <= 4; offset++)
              dup_case(variant, w, offset);

    if (run_group("atquota"))
      for (int w = 4; w < 8; w++)
        if (ways_mask[w])
          for (int offset = -4; offset <= 4; offset++)
            atquota_case(w, offset);

    if (run_group("lru"))
      for (int w = 4; w < 8; w++)
        if (ways_mask[w])
          lru_case(w);

    wait_idle(8);
    finish_run();
  end

endmodule
