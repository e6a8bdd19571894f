// Self-checking top-level testbench of larkana_uoc
`timescale 1ns/1ps

module larkana_uoc_tb;
  import uoc_model_pkg::*;

  localparam int RENAME_CREDITS = 48;
  localparam int CREDIT_LATENCY = 1;
  localparam int MAX_MESSAGES = 25;
  localparam int QUEUE_DEPTH = 160;

  // run options
  real         period_ns;
  string       test_name;
  int unsigned seed;
  bit          trace;

  // clock
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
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

  larkana_uoc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk_en       (aclk_en),
    .fe_req_valid  (fe_req_valid),
    .fe_req_ready  (fe_req_ready),
    .fe_req_vaddr  (fe_req_vaddr),
    .fe_req_ctx    (fe_req_ctx),
    .fe_req_dom    (fe_req_dom),
    .fe_req_priv   (fe_req_priv),
    .fe_req_limit  (fe_req_limit),
    .fe_rsp_valid  (fe_rsp_valid),
    .fe_rsp_hit    (fe_rsp_hit),
    .fe_rsp_count  (fe_rsp_count),
    .fe_flush      (fe_flush),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_vaddr      (fl_vaddr),
    .fl_ctx        (fl_ctx),
    .fl_dom        (fl_dom),
    .fl_priv       (fl_priv),
    .fl_count      (fl_count),
    .fl_deliver    (fl_deliver),
    .fl_first      (fl_first),
    .fl_last       (fl_last),
    .fl_uops       (fl_uops),
    .dc_valid      (dc_valid),
    .dc_ready      (dc_ready),
    .dc_op         (dc_op),
    .dc_dom        (dc_dom),
    .dc_done       (dc_done),
    .rn_uop_valid  (rn_uop_valid),
    .rn_uop        (rn_uop),
    .rn_credit     (rn_credit),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .pm_sw_off_req (pm_sw_off_req),
    .pm_sw_off_ack (pm_sw_off_ack),
    .pm_iso_en     (pm_iso_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  uoc_model model;

  // results
  int     passed;
  int     failed;
  int     messages;
  string  first_failure;
  longint cycle;
  longint watchdog_cycles;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed == 1)
        first_failure = what;
      if (messages < MAX_MESSAGES)
        $display("CHECK FAIL cycle %0d: %s", cycle, what);
      messages++;
    end
  endfunction

  function automatic void note(string what);
    $display("NOTE cycle %0d: %s", cycle, what);
  endfunction

  // random numbers of our own, so every simulator draws the same sequence
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int n);
    return (n <= 1) ? 0 : int'(random_word() % n);
  endfunction

  // line contents
  int unsigned line_serial;

  function automatic logic [511:0] make_uops(int unsigned id);
    logic [511:0] uops;
    for (int i = 0; i < 8; i++)
      uops[64*i +: 64] = {id, 8'(i), 8'hA5, 16'(id * 7 + i)};
    return uops;
  endfunction

  function automatic logic [47:0] make_vaddr(int unsigned tag, int set, int entry);
    logic [47:0] vaddr;
    vaddr = '0;
    vaddr[47:11] = 37'(tag);
    vaddr[10:5] = 6'(set);
    vaddr[4:0] = 5'(entry);
    return vaddr;
  endfunction

  // fetch agent
  typedef struct {
    logic [47:0] vaddr;
    logic [11:0] ctx;
    logic [3:0]  dom;
    logic [1:0]  priv;
    logic [3:0]  limit;
    longint      at;
  } lookup_t;

  lookup_t fe_queue [$];
  longint  fe_last_accept;
  longint  fe_accept_log [$];
  int      fe_accepted;
  bit      fe_pause;
  bit      flush_next;
  longint  flush_at;
  logic [4:0] response_log [longint];
  int      latency_checks;
  int      boundaries_hit;

  // Loop bounds of the long sweeps are variables, so that the simulator does not unroll them.
  int set_count;
  int way_count;

  // queue space and beat slots, for the exact fe_req_ready rule
  typedef struct {
    longint accepted;
    int     delivered;
    longint slot;
  } held_beat_t;

  held_beat_t flow_beats [$];
  int      flow_free;
  int      flow_free_end [longint];
  bit      flow_lookup_at [longint];
  longint  flow_slots [$];
  bit      flow_valid;
  bit      flow_ready_next;
  longint  flow_quiet_since;
  int      flow_checks;

  // ready history for the flow-control rules
  bit      fe_ready_log [longint];
  longint  beat_cycles [$];
  longint  stall_seen;
  longint  way_disable_written;
  longint  req_high_since;
  longint  fe_wait;

  // fill agent
  typedef struct {
    logic [47:0]  vaddr;
    logic [11:0]  ctx;
    logic [3:0]   dom;
    logic [1:0]   priv;
    logic [3:0]   count;
    logic [3:0]   deliver;
    bit           first;
    bit           last;
    logic [511:0] uops;
    longint       at;
  } beat_t;

  beat_t  fl_queue [$];
  longint fl_last_accept;
  int     fl_accepted;
  bit     fl_pause;
  longint fl_wait;

  // domain command agent
  typedef struct {
    bit         op;
    logic [3:0] dom;
  } command_t;

  command_t dc_queue [$];
  longint   dc_accept_cycles [$];
  bit       dc_ops [$];
  longint   dc_last_accept;
  longint   dc_last_done;
  int       dc_done_count;
  longint   dc_wait;
  bit       done_seen;

  // rename model
  typedef enum int {CREDITS_NORMAL, CREDITS_HOLD, CREDITS_TRICKLE} credit_mode_t;

  credit_mode_t credit_mode;
  int           credits_owed;
  int           taken_now;
  longint       uops_sent;
  longint       credits_returned;
  longint       window_start;
  longint       window_end;
  longint       window_uops;

  // AXI master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          check;
    bit          together;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    bit          expect_okay;
    longint      accepted;
  } axi_t;

  axi_t        axi_jobs [$];
  axi_t        active_write;
  axi_t        active_read;
  bit          write_active;
  bit          read_active;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  bit          write_applied;
  bit          axi_bready_hold;
  bit          axi_rready_hold;
  bit          axi_orphans_allowed;
  logic [31:0] last_read_data;
  logic [1:0]  last_read_resp;
  longint      last_read_accepted;
  longint      last_write_accepted;
  bit          b_pending;
  bit          r_pending;
  logic [1:0]  b_pending_resp;
  logic [33:0] r_pending_value;
  logic [1:0]  last_write_resp;
  int          reads_done;
  int          writes_done;
  bit          aclk_phase;
  longint      axi_not_before;

  // reset and power tracking
  bit     rst_pin_previous;
  bit     rst_q;
  bit     aresetn_q;
  longint reset_end;
  bit     checks_on;
  bit     pm_req_previous;
  bit     iso_previous;
  bit     rst_edge_q;
  bit     core_reset_previous;
  longint status_fix_cycle;
  bit     ack_previous;
  longint req_low_since;
  longint ack_fall_due;
  bit     ack_seen_rise;

  // observed outputs of the current cycle
  bit     fe_ready_seen;
  bit     fl_ready_seen;
  bit     dc_ready_seen;
  bit     aw_ready_seen;
  bit     w_ready_seen;
  bit     ar_ready_seen;
  bit     b_valid_seen;
  bit     r_valid_seen;
  logic [1:0]  b_resp_seen;
  logic [1:0]  r_resp_seen;
  logic [31:0] r_data_seen;


  // driving

  task automatic drive_idle_inputs();
    rst_n = 1'b0;
    aclk_en = 1'b0;
    fe_req_valid = 1'b0;
    fe_req_vaddr = '0;
    fe_req_ctx = '0;
    fe_req_dom = '0;
    fe_req_priv = '0;
    fe_req_limit = '0;
    fe_flush = 1'b0;
    fl_valid = 1'b0;
    fl_vaddr = '0;
    fl_ctx = '0;
    fl_dom = '0;
    fl_priv = '0;
    fl_count = '0;
    fl_deliver = '0;
    fl_first = 1'b0;
    fl_last = 1'b0;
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
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    pm_sw_off_req = 1'b0;
    pm_iso_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // present the head of every agent queue for the current cycle
  function automatic void present();
    if (fe_queue.size() > 0 && !fe_pause && cycle >= fe_wait && cycle >= fe_queue[0].at) begin
      fe_req_valid = 1'b1;
      fe_req_vaddr = fe_queue[0].vaddr;
      fe_req_ctx = fe_queue[0].ctx;
      fe_req_dom = fe_queue[0].dom;
      fe_req_priv = fe_queue[0].priv;
      fe_req_limit = fe_queue[0].limit;
    end else begin
      fe_req_valid = 1'b0;
    end

    if (fl_queue.size() > 0 && !fl_pause && cycle >= fl_wait && cycle >= fl_queue[0].at) begin
      fl_valid = 1'b1;
      fl_vaddr = fl_queue[0].vaddr;
      fl_ctx = fl_queue[0].ctx;
      fl_dom = fl_queue[0].dom;
      fl_priv = fl_queue[0].priv;
      fl_count = fl_queue[0].count;
      fl_deliver = fl_queue[0].deliver;
      fl_first = fl_queue[0].first;
      fl_last = fl_queue[0].last;
      fl_uops = fl_queue[0].uops;
    end else begin
      fl_valid = 1'b0;
    end

    if (dc_queue.size() > 0 && cycle >= dc_wait) begin
      dc_valid = 1'b1;
      dc_op = dc_queue[0].op;
      dc_dom = dc_queue[0].dom;
    end else begin
      dc_valid = 1'b0;
    end

    fe_flush = flush_next || cycle == flush_at;

    // AXI inputs only move in cycles that end in an aclk edge
    aclk_en = aclk_phase;
    if (aclk_phase) begin
      if (!write_active && !read_active && axi_jobs.size() > 0 && cycle >= axi_not_before) begin
        axi_t job;
        job = axi_jobs.pop_front();
        start_job(job);
        if (job.together && axi_jobs.size() > 0)
          start_job(axi_jobs.pop_front());
      end
      s_axi_awvalid = write_active && !aw_done;
      s_axi_wvalid = write_active && !w_done;
      s_axi_arvalid = read_active && !ar_done;
      if (write_active) begin
        s_axi_awaddr = active_write.address;
        s_axi_wdata = active_write.data;
        s_axi_wstrb = active_write.strobe;
      end
      if (read_active)
        s_axi_araddr = active_read.address;
      s_axi_bready = !axi_bready_hold;
      s_axi_rready = !axi_rready_hold;
    end
  endfunction

  function automatic void start_job(axi_t job);
    if (job.write) begin
      active_write = job;
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_applied = 1'b0;
    end else begin
      active_read = job;
      read_active = 1'b1;
      ar_done = 1'b0;
    end
  endfunction

  // drop transactions whose request was taken, as a reset of the AXI side does
  function automatic void axi_drop_open();
    if (write_active && (aw_done || w_done))
      write_active = 1'b0;
    if (read_active && ar_done)
      read_active = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
  endfunction

  // credits returned this cycle
  function automatic void drive_credits();
    int give;
    give = 0;
    if (rst_n && rst_q && rst_edge_q) begin
      case (credit_mode)
        CREDITS_NORMAL:  give = credits_owed;
        CREDITS_TRICKLE: give = (credits_owed > 0) ? 1 : 0;
        default:         give = 0;
      endcase
      if (give > 8)
        give = 8;
    end
    credits_owed -= give;
    credits_returned += give;
    rn_credit = 4'(give);
  endfunction

  // handshakes of the cycle, in acceptance order
  function automatic void accept();
    bit command_now;
    bit deadline;

    deadline = (RENAME_CREDITS - (uops_sent - credits_returned) >= 24) && credit_mode == CREDITS_NORMAL;
    model.deadline_enable = deadline && checks_on;

    if (fe_req_valid && fe_ready_seen) begin
      model.accept_lookup(cycle, fe_req_vaddr, fe_req_ctx, fe_req_dom, fe_req_priv, fe_req_limit);
      void'(fe_queue.pop_front());
      fe_last_accept = cycle;
      fe_accept_log.push_back(cycle);
      fe_accepted++;
    end

    command_now = dc_valid && dc_ready_seen;
    if (command_now) begin
      check(dc_accept_cycles.size() == 0 && !done_seen, "command accepted while another one runs");
      model.accept_command(cycle, dc_op, dc_dom);
      dc_accept_cycles.push_back(cycle);
      dc_ops.push_back(dc_op);
      void'(dc_queue.pop_front());
      dc_last_accept = cycle;
    end

    if (fl_valid && fl_ready_seen) begin
      model.accept_fill(cycle, fl_vaddr, fl_ctx, fl_dom, fl_priv, fl_count, fl_deliver, fl_first, fl_last, fl_uops);
      void'(fl_queue.pop_front());
      fl_last_accept = cycle;
      fl_accepted++;
      beat_cycles.push_back(cycle);
      flow_beats.push_back('{cycle, min_count(int'(fl_count), int'(fl_deliver)), -1});
    end

    // a beat of the switched domain in the cycle of dc_done is still not installed
    if (done_seen && dc_accept_cycles.size() == 0)
      model.command_done();
    done_seen = 1'b0;

    if (aclk_en)
      accept_axi();
    aclk_phase = ~aclk_phase;

    model.set_iso(cycle, pm_iso_en);
    if (fe_flush)
      model.flush(cycle);
    if (pm_sw_off_req && !pm_req_previous)
      model.power_request(cycle);
    if (!pm_iso_en && iso_previous && !pm_sw_off_req)
      model.power_restored(cycle);
    iso_previous = pm_iso_en;
    model.tick(cycle);

    // a pin low at this edge holds the registered copy low in the next cycle
    if (!rst_n)
      rst_pin_previous = 1'b0;
    else
      rst_pin_previous = 1'b1;
    core_reset_previous = !rst_edge_q;
    if (aclk_en) begin
      aresetn_q = s_axi_aresetn;
      rst_edge_q = rst_n;
    end
    flow_step(command_now);
    pm_req_previous = pm_sw_off_req;
    if (pm_sw_off_req && req_high_since < 0)
      req_high_since = cycle;
    if (!pm_sw_off_req)
      req_high_since = -1;
    if (pm_sw_off_req) begin
      req_low_since = -1;
      ack_fall_due = -1;
    end else if (req_low_since < 0) begin
      req_low_since = cycle;
      ack_fall_due = cycle + 5;
    end
    flush_next = 1'b0;
  endfunction

  function automatic void accept_axi();
    logic [31:0] value;

    // Before the first reset has acted, the port flops may hold anything (a gate-level run starts them at
    // random), so nothing is judged or tracked until the checks start.
    if (!checks_on) begin
      b_pending = 1'b0;
      r_pending = 1'b0;
      return;
    end

    if (trace)
      $display("TRACE cycle %0d aclk edge: aw %0b/%0b w %0b/%0b ar %0b/%0b b %0b/%0b r %0b/%0b rst %0b aresetn %0b",
               cycle, s_axi_awvalid, aw_ready_seen, s_axi_wvalid, w_ready_seen, s_axi_arvalid, ar_ready_seen,
               b_valid_seen, s_axi_bready, r_valid_seen, s_axi_rready, rst_n, s_axi_aresetn);

    // a response stays put until it is taken
    if (b_pending && aresetn_q && rst_edge_q)
      check(b_valid_seen && b_resp_seen === b_pending_resp, "write response changed before it was taken");
    if (r_pending && aresetn_q && rst_edge_q)
      check(r_valid_seen && {r_resp_seen, r_data_seen} === r_pending_value, "read response changed before it was taken");
    b_pending = b_valid_seen && !s_axi_bready && aresetn_q && rst_edge_q;
    b_pending_resp = b_resp_seen;
    r_pending = r_valid_seen && !s_axi_rready && aresetn_q && rst_edge_q;
    r_pending_value = {r_resp_seen, r_data_seen};

    // responses belong to requests of earlier edges
    if (b_valid_seen && s_axi_bready) begin
      if (!(write_active && write_applied)) begin
        check(axi_orphans_allowed, "write response with no write outstanding");
      end else begin
        last_write_resp = b_resp_seen;
        last_write_accepted = active_write.accepted;
        writes_done++;
        write_active = 1'b0;
        check(b_resp_seen == (active_write.expect_okay ? 2'b00 : 2'b10),
              $sformatf("bresp %0d for write of 0x%08h to 0x%03h", b_resp_seen, active_write.data, active_write.address));
      end
    end

    if (r_valid_seen && s_axi_rready) begin
      if (!(read_active && ar_done)) begin
        check(axi_orphans_allowed, "read response with no read outstanding");
      end else begin
        last_read_data = r_data_seen;
        last_read_resp = r_resp_seen;
        last_read_accepted = active_read.accepted;
        reads_done++;
        read_active = 1'b0;
        check(r_resp_seen == (active_read.expect_okay ? 2'b00 : 2'b10),
              $sformatf("rresp %0d for read of 0x%03h", r_resp_seen, active_read.address));
        if (active_read.check || !active_read.expect_okay)
          check((r_data_seen & active_read.expect_mask) === (active_read.expect_data & active_read.expect_mask),
                $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", active_read.address, r_data_seen,
                          active_read.expect_data));
      end
    end

    // reads first, so a read and a write of one register at one edge returns the old value
    if (s_axi_arvalid && ar_ready_seen) begin
      ar_done = 1'b1;
      active_read.accepted = cycle;
      active_read.expect_okay = model.read_register(active_read.address, 32'h0, cycle, value);
      active_read.expect_data = active_read.expect_okay ? value : 32'h0;
      active_read.expect_mask = 32'hFFFF_FFFF;
      if (active_read.address == 12'h004) begin
        status_fix_cycle = cycle + 1;
        if (!(agents_idle_except_axi() && model.idle()))
          active_read.expect_mask = 32'hFFFF_FFF3;
      end
    end

    if (s_axi_awvalid && aw_ready_seen)
      aw_done = 1'b1;
    if (s_axi_wvalid && w_ready_seen)
      w_done = 1'b1;
    // an edge that samples a reset low drops whatever it takes
    if (!rst_n || !s_axi_aresetn) begin
      axi_drop_open();
      return;
    end

    if (write_active && aw_done && w_done && !write_applied) begin
      active_write.accepted = cycle;
      active_write.expect_okay = model.write_register(active_write.address, active_write.data, active_write.strobe);
      if (active_write.address[11:2] == 10'h002)
        way_disable_written = cycle;
      write_applied = 1'b1;
    end
  endfunction

  // STATUS shows the cycle that begins at the read's edge
  function automatic void fix_status();
    if (cycle == status_fix_cycle && read_active && ar_done) begin
      active_read.expect_data[0] = (pm_sw_off_ack === 1'b1);
      active_read.expect_data[1] = model.iso_history.exists(cycle - 1) && model.iso_history[cycle - 1];
    end
  endfunction

  function automatic bit agents_idle_except_axi();
    return fe_queue.size() == 0 && fl_queue.size() == 0 && dc_queue.size() == 0 && dc_accept_cycles.size() == 0;
  endfunction

  // output checks of the current cycle
  function automatic void observe();
    fe_ready_seen = fe_req_ready;
    fl_ready_seen = fl_ready;
    dc_ready_seen = dc_ready;
    aw_ready_seen = s_axi_awready;
    w_ready_seen = s_axi_wready;
    ar_ready_seen = s_axi_arready;
    b_valid_seen = s_axi_bvalid;
    r_valid_seen = s_axi_rvalid;
    b_resp_seen = s_axi_bresp;
    r_resp_seen = s_axi_rresp;
    r_data_seen = s_axi_rdata;
    rst_q = rst_pin_previous;

    if (cycle > watchdog_cycles) begin
      check(0, "watchdog");
      finish_run();
    end

    fix_status();
    if (!checks_on)
      return;

    check_no_x();
    check_readies_in_reset();
    check_flow_control();
    if (flow_valid) begin
      flow_checks++;
      check(fe_req_ready === flow_ready_next,
            $sformatf("fe_req_ready %0b, the flow-control rules give %0b (%0d entries free)", fe_req_ready, flow_ready_next,
                      flow_free));
    end
    check_response();
    check_uops();
    check_command_done();
    check_power();
    model.end_of_cycle(cycle);
  endfunction

  function automatic void check_no_x();
    bit unknown;
    unknown = $isunknown({fe_req_ready, fe_rsp_valid, fl_ready, dc_ready, dc_done, rn_uop_valid,
                          s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, pm_sw_off_ack});
    if (fe_rsp_valid === 1'b1)
      unknown |= $isunknown({fe_rsp_hit, fe_rsp_count});
    if (s_axi_bvalid === 1'b1)
      unknown |= $isunknown(s_axi_bresp);
    if (s_axi_rvalid === 1'b1)
      unknown |= $isunknown({s_axi_rresp, s_axi_rdata});
    for (int i = 0; i < 8; i++)
      if (rn_uop_valid[i] === 1'b1)
        unknown |= $isunknown(rn_uop[64*i +: 64]);
    if (unknown)
      check(0, "unknown value on an output");
  endfunction

  function automatic void check_readies_in_reset();
    if (!rst_q || !rst_edge_q || core_reset_previous)
      check(!fe_req_ready && !fl_ready && !dc_ready, "fetch, fill or command ready high in cycles s+1 to B of a core reset");
    if ((!rst_edge_q || !aresetn_q) && aclk_phase)
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready,
            "AXI ready high in an aclk cycle that began at an edge sampling a reset low");
  endfunction

  // Ready rules that hold whatever the queue does. A beat accepted in b enters no earlier than b+2 and is
  // held until its slot k+2 begins, so fe_req_ready is low in b+1 to b+4 and two such beats fill the buffer.
  function automatic void check_flow_control();
    int held;
    bit in_reset;
    in_reset = !rst_q || !rst_edge_q || core_reset_previous;
    fe_ready_log[cycle] = (fe_req_ready === 1'b1);
    if (fe_ready_log.exists(cycle - 1000))
      fe_ready_log.delete(cycle - 1000);
    while (beat_cycles.size() > 0 && beat_cycles[0] < cycle - 8)
      void'(beat_cycles.pop_front());
    if (credit_mode != CREDITS_NORMAL)
      stall_seen = cycle;

    held = 0;
    foreach (beat_cycles[i]) begin
      if (cycle >= beat_cycles[i] + 1 && cycle <= beat_cycles[i] + 4)
        check(fe_req_ready === 1'b0, $sformatf("fe_req_ready high in cycle b+%0d of a beat", cycle - beat_cycles[i]));
      if (cycle - 1 >= beat_cycles[i] && cycle - 1 <= beat_cycles[i] + 3)
        held++;
    end
    if (held >= 2)
      check(fl_ready === 1'b0, $sformatf("fl_ready high with two beats held (accepted %p)", beat_cycles));
    if (!in_reset && cycle - fl_last_accept > 200 && cycle - stall_seen > 200 && cycle - reset_end > 2)
      check(fl_ready === 1'b1, "fl_ready low with no beat for 200 cycles");

    if (dc_accept_cycles.size() > 0 && cycle > dc_accept_cycles[0])
      check(dc_ready === 1'b0, "dc_ready high while a command runs");
    else if (!in_reset && cycle > reset_end && cycle - way_disable_written > 40 && dc_accept_cycles.size() == 0 &&
             !(cycle - way_disable_written < 400 && cycle - dc_last_done <= 40))
      check(dc_ready === 1'b1, "dc_ready low with no command running");
  endfunction

  // End of cycle x: queue space and beat slots as the flow-control rules give them, and the fe_req_ready they
  // give for x+1. A flush, command, WAY_DISABLE write, power change or reset makes the count unknown until the
  // block has been quiet for a while, and the check pauses.
  function automatic void flow_step(bit command_now);
    longint x;
    bit held;
    bit quiet;
    x = cycle;

    flow_lookup_at[x] = fe_req_valid && fe_ready_seen;
    if (flow_lookup_at.exists(x - 16))
      flow_lookup_at.delete(x - 16);
    if (flow_free_end.exists(x - 16))
      flow_free_end.delete(x - 16);

    if (fe_flush || command_now || dc_accept_cycles.size() > 0 || pm_sw_off_req != pm_req_previous || pm_sw_off_req ||
        (pm_sw_off_ack === 1'b1) || x - way_disable_written < 40 || !rst_n || !rst_q || !rst_edge_q || core_reset_previous)
      flow_quiet_since = x;
    quiet = x - flow_quiet_since > 100 && x - fl_last_accept > 100 && x - fe_last_accept > 10 && model.idle();
    if (!flow_valid && quiet) begin
      flow_valid = 1;
      flow_free = QUEUE_DEPTH;
      flow_free_end[x] = QUEUE_DEPTH;
      flow_beats.delete();
      flow_slots.delete();
      flow_ready_next = 1;
      return;
    end
    if (flow_valid && flow_quiet_since == x) begin
      flow_valid = 0;
      flow_ready_next = 0;
    end
    if (!flow_valid)
      return;

    // lookups take a line at acceptance and give back what they did not deliver in a+4
    if (flow_lookup_at[x])
      flow_free -= 8;
    if (flow_lookup_at.exists(x - 4) && flow_lookup_at[x - 4])
      flow_free += 8 - ((response_log.exists(x) && response_log[x][4]) ? int'(response_log[x][3:0]) : 0);
    flow_free += taken_now;

    // beats: give back in k+3, then the oldest waiting beat may take slot x
    foreach (flow_beats[i])
      if (flow_beats[i].slot >= 0 && flow_beats[i].slot + 3 == x)
        flow_free += 8 - flow_beats[i].delivered;
    foreach (flow_beats[i])
      if (flow_beats[i].slot < 0) begin
        bit lookups_clear;
        bit slots_clear;
        lookups_clear = 1;
        for (longint c = x - 4; c <= x - 2; c++)
          if (flow_lookup_at.exists(c) && flow_lookup_at[c])
            lookups_clear = 0;
        slots_clear = flow_slots.size() == 0 || flow_slots[$] < x - 3;
        if (x >= flow_beats[i].accepted + 2 && lookups_clear && slots_clear && flow_free_end.exists(x - 2) &&
            flow_free_end[x - 2] >= 8) begin
          flow_beats[i].slot = x;
          flow_slots.push_back(x);
          flow_free -= 8;
        end
        break;
      end
    while (flow_beats.size() > 0 && flow_beats[0].slot >= 0 && flow_beats[0].slot + 3 < x)
      void'(flow_beats.pop_front());
    while (flow_slots.size() > 4)
      void'(flow_slots.pop_front());
    flow_free_end[x] = flow_free;

    held = 0;
    foreach (flow_beats[i])
      if (flow_beats[i].slot < 0 || x <= flow_beats[i].slot + 1)
        held = 1;
    flow_ready_next = !held && flow_free >= 8;
    if (trace)
      $display("TRACE cycle %0d flow free %0d held %0b lookup %0b taken %0d rsp %0b beats %0d slot %0d", x, flow_free, held,
               flow_lookup_at[x], taken_now, response_log.exists(x), flow_beats.size(),
               flow_slots.size() > 0 ? flow_slots[$] : -1);
  endfunction

  // fe_req_ready low in every cycle of a range
  function automatic void check_fe_low(longint from, longint to, string what);
    for (longint c = from; c <= to; c++)
      if (fe_ready_log.exists(c) && fe_ready_log[c]) begin
        check(0, $sformatf("fe_req_ready high in cycle %0d, %s", c, what));
        break;
      end
  endfunction

  function automatic void check_response();
    response_t rsp;
    if (trace && fe_rsp_valid === 1'b1)
      $display("TRACE cycle %0d response hit %0b count %0d", cycle, fe_rsp_hit, fe_rsp_count);
    if (fe_rsp_valid === 1'b1)
      response_log[cycle] = {fe_rsp_hit, fe_rsp_count};
    if (response_log.exists(cycle - 512))
      response_log.delete(cycle - 512);
    if (model.response_due(cycle, rsp)) begin
      check(fe_rsp_valid === 1'b1, $sformatf("no response for the lookup accepted in cycle %0d", rsp.accepted));
      if (fe_rsp_valid === 1'b1) begin
        check(fe_rsp_hit === rsp.hit, $sformatf("lookup of cycle %0d: hit %0b, expected %0b", rsp.accepted, fe_rsp_hit, rsp.hit));
        check(fe_rsp_count === rsp.count,
              $sformatf("lookup of cycle %0d: count %0d, expected %0d", rsp.accepted, fe_rsp_count, rsp.count));
      end
    end else begin
      check(fe_rsp_valid === 1'b0, "response with no live lookup four cycles before");
    end
  endfunction

  function automatic void check_uops();
    int n;
    n = $countones(rn_uop_valid);
    check((rn_uop_valid & (rn_uop_valid + 8'd1)) == 8'd0, $sformatf("valid lanes not contiguous: %08b", rn_uop_valid));
    check(uops_sent + n - credits_returned <= RENAME_CREDITS, "micro-op sent without a credit");
    for (int i = 0; i < n; i++) begin
      if (model.stream.size() == 0) begin
        check(0, $sformatf("unexpected micro-op 0x%016h in lane %0d", rn_uop[64*i +: 64], i));
      end else begin
        uop_t u;
        u = model.stream.pop_front();
        check(rn_uop[64*i +: 64] === u.data,
              $sformatf("lane %0d: micro-op 0x%016h, expected 0x%016h (accepted in cycle %0d)", i, rn_uop[64*i +: 64], u.data, u.accepted));
        if (u.due >= 0) begin
          check(cycle == u.due, $sformatf("first micro-op of the hit of cycle %0d on rn_uop in cycle %0d, expected %0d",
                                          u.accepted, cycle, u.due));
          latency_checks++;
        end
      end
    end
    if (model.stream.size() > 0 && model.stream[0].due >= 0 && cycle >= model.stream[0].due) begin
      check(0, $sformatf("hit of cycle %0d into an empty queue: no micro-op in cycle %0d", model.stream[0].accepted, cycle));
      model.stream[0].due = -1;
    end
    uops_sent += n;
    taken_now = n;
    credits_owed += n;
    if (cycle >= window_start && cycle < window_end)
      window_uops += n;
  endfunction

  function automatic void check_command_done();
    if (dc_done === 1'b1) begin
      if (dc_accept_cycles.size() == 0) begin
        check(0, "dc_done with no command outstanding");
      end else begin
        longint accepted;
        bit     op;
        accepted = dc_accept_cycles.pop_front();
        op = dc_ops.pop_front();
        check(op == 1'b1 || cycle >= accepted + 65,
              $sformatf("domain switch accepted in cycle %0d done after %0d cycles, under the 64-set walk", accepted, cycle - accepted));
        check_fe_low(accepted + 1, cycle - 1, "inside a domain command");
        dc_done_count++;
        dc_last_done = cycle;
        done_seen = 1'b1;
      end
    end else if (dc_accept_cycles.size() > 0) begin
      check(cycle - dc_accept_cycles[0] < 600, "domain command not done within 600 cycles");
      if (cycle - dc_accept_cycles[0] >= 600)
        void'(dc_accept_cycles.pop_front());
    end
  endfunction

  // The acknowledge falls exactly five cycles after the request is first low, or in B+5 after a core reset that
  // leaves the group off with the request low.
  function automatic void check_power();
    bit ack;
    ack = (pm_sw_off_ack === 1'b1);
    if (trace)
      $display("TRACE cycle %0d ack %0b req %0b iso %0b rst_n %0b aclk_en %0b fe_ready %0b", cycle, ack, pm_sw_off_req,
               pm_iso_en, rst_n, aclk_en, fe_req_ready);
    if (rst_q && rst_edge_q && !core_reset_previous && cycle > reset_end) begin
      if (ack && !ack_previous) begin
        check(pm_req_previous, "pm_sw_off_ack rose without pm_sw_off_req");
        if (req_high_since >= 0 && req_high_since > reset_end)
          check_fe_low(req_high_since + 1, cycle - 1, "inside a power-down drain");
      end
      if (!ack && ack_previous)
        check(cycle == ack_fall_due, $sformatf("pm_sw_off_ack fell in cycle %0d, expected %0d", cycle, ack_fall_due));
      if (ack && ack_previous && cycle == ack_fall_due)
        check(0, "pm_sw_off_ack still high five cycles after the request dropped");
      if (!ack && ack_previous && !pm_iso_en)
        model.power_restored(cycle);
    end
    ack_previous = ack;
  endfunction

  // Every test waits on the one event below, so each wait site does not get a trigger of its own.
  event   engine_start;
  event   cycle_end;
  event   tests_start;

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
    return fe_queue.size() == 0 && fl_queue.size() == 0 && dc_queue.size() == 0 && dc_accept_cycles.size() == 0
        && axi_jobs.size() == 0 && !write_active && !read_active;
  endfunction

  task automatic wait_idle(int settle = 12);
    longint start;
    start = cycle;
    while (!(agents_idle() && model.idle())) begin
      step();
      if (cycle - start > 5000) begin
        check(0, $sformatf("traffic not drained after 5000 cycles (fe %0d fl %0d dc %0d stream %0d)",
                           fe_queue.size(), fl_queue.size(), dc_queue.size(), model.stream.size()));
        model.stream.delete();
        model.responses.delete();
        fe_queue.delete();
        fl_queue.delete();
        dc_queue.delete();
        break;
      end
    end
    steps(settle);
  endtask

  // traffic

  function automatic void lookup(logic [47:0] vaddr, logic [3:0] dom, logic [11:0] ctx = 12'h0, logic [1:0] priv = 2'b0,
                                 logic [3:0] limit = 4'd8, longint at = 0);
    lookup_t l;
    l.at = at;
    l.vaddr = vaddr;
    l.ctx = ctx;
    l.dom = dom;
    l.priv = priv;
    l.limit = limit;
    fe_queue.push_back(l);
  endfunction

  function automatic void fill(logic [47:0] vaddr, logic [3:0] dom, logic [11:0] ctx = 12'h0, logic [1:0] priv = 2'b0,
                               int count = 8, int deliver = 15, bit first = 1, bit last = 1, longint at = 0);
    beat_t b;
    b.at = at;
    b.vaddr = vaddr;
    b.ctx = ctx;
    b.dom = dom;
    b.priv = priv;
    b.count = 4'(count);
    b.deliver = 4'(deliver);
    b.first = first;
    b.last = last;
    line_serial++;
    b.uops = make_uops(line_serial);
    fl_queue.push_back(b);
  endfunction

  // a lookup on its own, so that no miss kills it and no kill hides it
  task automatic probe(logic [47:0] vaddr, logic [3:0] dom, bit expect_hit, string what, logic [11:0] ctx = 12'h0,
                       logic [1:0] priv = 2'b0);
    int way;
    wait_idle(2);
    way = model.find_way(make_key(vaddr, ctx, dom, priv), vaddr[10:5], model.enabled_ways(cycle));
    check((way >= 0) == expect_hit, $sformatf("model: %s expected to %s", what, expect_hit ? "hit" : "miss"));
    lookup(vaddr, dom, ctx, priv);
    wait_idle(2);
  endtask

  function automatic bit responded(longint c, bit hit);
    return response_log.exists(c) && response_log[c][4] == hit;
  endfunction

  // a directed case needs the handshake in one exact cycle
  function automatic bit on_time(longint accepted, longint wanted, string what);
    if (accepted != wanted)
      note($sformatf("%s accepted in cycle %0d, not %0d, so the boundary was not reached", what, accepted, wanted));
    else
      boundaries_hit++;
    return accepted == wanted;
  endfunction

  task automatic command(bit op, logic [3:0] dom);
    command_t c;
    c.op = op;
    c.dom = dom;
    dc_queue.push_back(c);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_t t;
    int baseline;
    t = '{default: '0};
    t.write = 1;
    t.address = address;
    t.data = data;
    t.strobe = strobe;
    baseline = writes_done;
    axi_jobs.push_back(t);
    while (writes_done == baseline && cycle <= watchdog_cycles)
      step();
  endtask

  task automatic axi_read(logic [11:0] address, bit check_value = 1);
    axi_t t;
    int baseline;
    t = '{default: '0};
    t.address = address;
    t.check = check_value;
    baseline = reads_done;
    axi_jobs.push_back(t);
    while (reads_done == baseline && cycle <= watchdog_cycles)
      step();
  endtask

  // a write and a read offered at the same edge
  function automatic void axi_pair(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                                   bit check_value = 1);
    axi_t w;
    axi_t r;
    w = '{default: '0};
    r = '{default: '0};
    w.write = 1;
    w.address = write_address;
    w.data = data;
    w.strobe = 4'hF;
    w.together = 1;
    r.address = read_address;
    r.check = check_value;
    axi_jobs.push_back(w);
    axi_jobs.push_back(r);
  endfunction

  task automatic set_allow(int dom, logic [7:0] mask);
    axi_write(12'h100 + 12'(4 * dom), {24'b0, mask});
    steps(6);
  endtask

  task automatic set_quota(int dom, int lines);
    axi_write(12'h140 + 12'(4 * dom), 32'(lines));
    steps(6);
  endtask

  task automatic set_way_disable(logic [7:0] mask);
    axi_write(12'h008, {24'b0, mask});
    steps(6);
  endtask

  task automatic check_counters(int dom);
    wait_idle(4);
    axi_read(12'h180 + 12'(4 * dom));
    axi_read(12'h200 + 12'(4 * dom));
    axi_read(12'h240 + 12'(4 * dom));
    axi_read(12'h00C);
  endtask

  task automatic power_down();
    longint raised;
    wait_idle(4);
    pm_sw_off_req = 1'b1;
    raised = cycle;
    while (pm_sw_off_ack !== 1'b1 && cycle < raised + 400)
      step();
    check(pm_sw_off_ack === 1'b1 && cycle <= raised + 17,
          $sformatf("pm_sw_off_ack rose %0d cycles after the request with the block idle", cycle - raised));
    steps(2);
    pm_iso_en = 1'b1;
    steps(4);
  endtask

  task automatic power_up();
    wait_idle(4);
    pm_sw_off_req = 1'b0;
    for (int i = 1; i <= 5; i++) begin
      step();
      if (i < 5)
        check(pm_sw_off_ack === 1'b1, $sformatf("pm_sw_off_ack low %0d cycles after the request dropped", i));
      else
        check(pm_sw_off_ack === 1'b0, "pm_sw_off_ack still high five cycles after the request dropped");
    end
    while (pm_sw_off_ack !== 1'b0 && cycle < watchdog_cycles)
      step();
    steps(1);
    pm_iso_en = 1'b0;
    steps(4);
  endtask

  // iso_q in cycle c
  function automatic bit iso_q_at(longint c);
    return model.iso_history.exists(c - 1) && model.iso_history[c - 1];
  endfunction

  // rst_n low for length cycles from the current one. The core is in reset from the first aclk edge A that
  // samples it low to the next edge B that samples it high, and the outputs of cycle A are still live.
  task automatic core_reset(int length);
    longint first_low;
    longint edge_a;
    bit off;
    first_low = cycle;
    edge_a = -1;
    rst_n = 1'b0;
    reset_end = watchdog_cycles;
    forever begin
      if (cycle == first_low + length)
        rst_n = 1'b1;
      step();
      if (edge_a < 0 && !rst_edge_q) begin
        edge_a = cycle;
        model.reset();
        beat_cycles.delete();
        credits_owed = 0;
        uops_sent = 0;
        credits_returned = 0;
        dc_accept_cycles.delete();
        dc_ops.delete();
      end else if (edge_a >= 0) begin
        off = pm_req_previous || iso_q_at(cycle - 1);
        check((pm_sw_off_ack === 1'b1) == off,
              $sformatf("pm_sw_off_ack %0b in cycle A+%0d of a core reset, iso_q | pm_sw_off_req of the cycle before %0b",
                        pm_sw_off_ack, cycle - edge_a, off));
        if (rst_edge_q)
          break;
      end
    end
    reset_end = cycle;
    model.power_reset(cycle, off);
    ack_previous = off;
    if (off && !pm_sw_off_req)
      ack_fall_due = cycle + 5;
  endtask

  // bring-up
  task automatic initial_reset();
    drive_idle_inputs();
    repeat (3) @(negedge clk);
    model.reset();
    ->engine_start;
    rst_pin_previous = 1'b0;
    rst_q = 1'b0;
    aresetn_q = 1'b0;
    for (int i = 0; i < 6; i++)
      step();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    step();
    step();
    checks_on = 1'b1;
    steps(4);
  endtask

  // tests

  task automatic fill_and_settle(logic [47:0] vaddr, logic [3:0] dom, int count = 8);
    fill(vaddr, dom, 12'h0, 2'b0, count);
    wait_idle(4);
  endtask

  // workload

  task automatic test_workload();
    logic [47:0] lines [16];
    longint first;
    real rate;
    int base;

    for (int i = 0; i < 16; i++) begin
      lines[i] = make_vaddr(32'h100 + i, i, 0);
      fill(lines[i], 4'd1);
    end
    wait_idle(4);

    // back-to-back full-line hits
    base = fe_accepted;
    for (int i = 0; i < 700; i++)
      lookup(lines[i % 16], 4'd1);
    while (fe_accepted == base)
      step();
    first = fe_last_accept;
    window_start = first + 40;
    window_end = window_start + 500;
    window_uops = 0;
    while (cycle < window_end) begin
      step();
      if (cycle >= window_start)
        check(fe_req_ready === 1'b1, "fe_req_ready low under a stream of full-line hits");
    end
    rate = real'(window_uops) / real'(window_end - window_start);
    $display("FIGURE hit_uops_per_cycle %0.3f", rate);
    check(rate >= 8.0, $sformatf("hit throughput %0.3f micro-ops per cycle, under 8", rate));
    wait_idle(4);

    // peak power: hits with fills into ways 4-7
    set_allow(2, 8'hF0);
    base = fe_accepted;
    for (int i = 0; i < 600; i++)
      lookup(lines[i % 16], 4'd1);
    while (fe_accepted == base)
      step();
    $display("FIGURE peak_start_ns %0.3f", $realtime);
    for (int i = 0; i < 48; i++) begin
      fill(make_vaddr(32'h180 + i, i % 16, 0), 4'd2);
      steps(12);
    end
    while (fe_queue.size() > 0)
      step();
    $display("FIGURE peak_end_ns %0.3f", $realtime);
    wait_idle(4);

    for (int i = 32; i < 48; i++)
      probe(make_vaddr(32'h180 + i, i % 16, 0), 4'd2, model.holds(make_vaddr(32'h180 + i, i % 16, 0), 0, 2, 0) >= 0,
            "peak fill in the upper ways");
    check_counters(1);
    check_counters(2);
  endtask

  // ordering, kills and limits

  task automatic test_order();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    logic [47:0] x;
    longint b_accept;
    int index;
    bit seen;
    longint flush_at;

    a = make_vaddr(32'h200, 1, 0);
    b = make_vaddr(32'h201, 2, 0);
    c = make_vaddr(32'h202, 3, 0);
    fill(a, 1);
    fill(c, 1);
    wait_idle(4);

    // A hit, B miss, C hit, then lookups up to and past B's response
    index = fe_accept_log.size();
    lookup(a, 1);
    lookup(b, 1);
    lookup(c, 1);
    lookup(a, 1);
    lookup(c, 1);
    lookup(a, 1);
    lookup(c, 1);
    lookup(a, 1);
    wait_idle(2);
    b_accept = fe_accept_log[index + 1];
    check(fe_accept_log[index] == b_accept - 1 && fe_accept_log[index + 2] == b_accept + 1,
          "A, B and C not accepted on consecutive cycles");
    seen = 0;
    foreach (fe_accept_log[i])
      if (fe_accept_log[i] == b_accept + 4)
        seen = 1;
    check(seen, "no lookup accepted in the cycle of B's response");

    // decoder beats for B, then the refetch
    fill(b, 1);
    lookup(b, 1);
    lookup(c, 1);
    lookup(a, 1);
    wait_idle(2);

    // a loop in a domain with quota 0
    set_quota(4, 0);
    for (int i = 0; i < 5; i++) begin
      x = make_vaddr(32'h300 + (i % 2), 5, 4);
      lookup(x, 4);
      steps(5);
      fill(x, 4, 12'h0, 2'b0, 6);
      lookup(make_vaddr(32'h301 + (i % 2), 5, 4), 4);
      wait_idle(2);
    end
    check_counters(4);

    // fe_flush in mid-traffic
    for (int i = 0; i < 4; i++)
      fill(make_vaddr(32'h210 + i, 6 + i, 0), 1);
    wait_idle(4);
    index = fe_accept_log.size();
    for (int i = 0; i < 40; i++)
      lookup(make_vaddr(32'h210 + (i % 4), 6 + (i % 4), 0), 1);
    fill(make_vaddr(32'h220, 10, 0), 1);
    fill(make_vaddr(32'h221, 11, 0), 1);
    while (fe_accept_log.size() < index + 14)
      step();
    fe_flush = 1'b1;
    flush_at = cycle;
    steps(3);
    seen = 0;
    foreach (fe_accept_log[i])
      if (fe_accept_log[i] == flush_at)
        seen = 1;
    if (!seen)
      note("no lookup accepted in the flush cycle");
    wait_idle(4);
    probe(make_vaddr(32'h220, 10, 0), 1, 1, "line filled before the flush");
    probe(make_vaddr(32'h221, 11, 0), 1, 1, "line filled around the flush");

    // a second flush with the queue full of work
    credit_mode = CREDITS_HOLD;
    for (int i = 0; i < 30; i++)
      lookup(make_vaddr(32'h210 + (i % 4), 6 + (i % 4), 0), 1);
    steps(40);
    fe_flush = 1'b1;
    step();
    credit_mode = CREDITS_NORMAL;
    wait_idle(4);

    // fe_req_limit cuts a line at a predicted-taken branch
    fill(make_vaddr(32'h230, 12, 0), 1, 12'h0, 2'b0, 8);
    fill(make_vaddr(32'h231, 12, 8), 1, 12'h0, 2'b0, 5);
    wait_idle(4);
    lookup(make_vaddr(32'h230, 12, 0), 1, 12'h0, 2'b0, 4'd3);
    lookup(make_vaddr(32'h230, 12, 0), 1, 12'h0, 2'b0, 4'd0);
    lookup(make_vaddr(32'h230, 12, 0), 1, 12'h0, 2'b0, 4'd15);
    lookup(make_vaddr(32'h231, 12, 8), 1, 12'h0, 2'b0, 4'd8);
    lookup(make_vaddr(32'h231, 12, 8), 1, 12'h0, 2'b0, 4'd4);
    lookup(make_vaddr(32'h230, 12, 0), 1, 12'h0, 2'b0, 4'd1);
    lookup(make_vaddr(32'h230, 12, 0), 1, 12'h0, 2'b0, 4'd7);
    wait_idle(2);

    // fl_deliver
    fill(make_vaddr(32'h240, 13, 0), 1, 12'h0, 2'b0, 5, 0);
    fill(make_vaddr(32'h241, 13, 0), 1, 12'h0, 2'b0, 5, 2);
    fill(make_vaddr(32'h242, 13, 0), 1, 12'h0, 2'b0, 5, 5);
    fill(make_vaddr(32'h243, 13, 0), 1, 12'h0, 2'b0, 5, 9);
    fill(make_vaddr(32'h244, 13, 0), 1, 12'h0, 2'b0, 8, 7);
    wait_idle(4);
    for (int i = 0; i < 5; i++)
      probe(make_vaddr(32'h240 + i, 13, 0), 1, 1, "line of a cut delivery");
    check_counters(1);

    order_kill_window();
    order_flush_window();
    order_refetch();
    order_latency();
  endtask

  // a miss kills the lookup of its response cycle a+4, and not the one of a+5
  task automatic order_kill_window();
    logic [47:0] x;
    longint start;
    int index;
    x = make_vaddr(32'h260, 14, 0);
    for (int gap = 4; gap <= 5; gap++) begin
      wait_idle(4);
      index = fe_accept_log.size();
      start = cycle + 2;
      lookup(x, 1, 12'h0, 2'b0, 4'd8, start);
      lookup(x, 1, 12'h0, 2'b0, 4'd8, start + gap);
      wait_idle(4);
      if (on_time(fe_accept_log[index], start, "missing lookup") &&
          on_time(fe_accept_log[index + 1], start + gap, $sformatf("lookup at a+%0d", gap))) begin
        check(responded(start + 4, 0), "no miss response in a+4");
        if (gap == 4)
          check(!response_log.exists(start + 8), "the lookup of the miss response cycle a+4 was not killed");
        else
          check(responded(start + 9, 0), "the lookup of a+5 got no response in a+9");
      end
    end
    fill(x, 1);
    wait_idle(4);
    probe(x, 1, 1, "line of the kill-window case");
  endtask

  // fe_flush in t kills lookups of t-3 to t; t-4 keeps its response and t+1 is live
  task automatic order_flush_window();
    logic [47:0] hit_lines [4];
    int offsets [4];
    longint t;
    int index;
    offsets = '{-4, -3, 0, 1};
    for (int i = 0; i < 4; i++) begin
      hit_lines[i] = make_vaddr(32'h280 + i, 16 + i, 0);
      fill(hit_lines[i], 1);
    end
    wait_idle(4);
    index = fe_accept_log.size();
    t = cycle + 8;
    for (int i = 0; i < 4; i++)
      lookup(hit_lines[i], 1, 12'h0, 2'b0, 4'd8, t + offsets[i]);
    fill(make_vaddr(32'h290, 20, 0), 1, 12'h0, 2'b0, 6, 15, 1, 1, t);
    fill(make_vaddr(32'h291, 21, 0), 1, 12'h0, 2'b0, 6, 15, 1, 1, t + 1);
    flush_at = t;
    wait_idle(4);
    for (int i = 0; i < 3; i++)
      void'(on_time(fe_accept_log[index + i], t + offsets[i], $sformatf("lookup at t%0d around fe_flush", offsets[i])));
    if (fe_accept_log[index] == t - 4)
      check(responded(t, 1), "the hit accepted in t-4 lost its response in the fe_flush cycle");
    if (fe_accept_log[index + 1] == t - 3)
      check(!response_log.exists(t + 1), "the lookup accepted in t-3 was not killed by fe_flush");
    if (fe_accept_log[index + 2] == t)
      check(!response_log.exists(t + 4), "the lookup accepted in the fe_flush cycle was not killed");
    check(fe_accept_log[index + 3] > t && responded(fe_accept_log[index + 3] + 4, 1),
          "the first lookup accepted after fe_flush got no hit response");
    probe(make_vaddr(32'h290, 20, 0), 1, 1, "beat of the fe_flush cycle");
    probe(make_vaddr(32'h291, 21, 0), 1, 1, "beat after fe_flush");
    check_counters(1);
  endtask

  // A0 (limit 2) misses and kills B0; after A's beat the refetch of B0 hits, and rename never sees B2
  task automatic order_refetch();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    longint base;
    longint start;
    int index;
    a = make_vaddr(32'h2A0, 24, 0);
    b = make_vaddr(32'h2A1, 25, 0);
    c = make_vaddr(32'h2A2, 26, 0);
    fill(b, 1, 12'h0, 2'b0, 4, 0);
    fill(c, 1, 12'h0, 2'b0, 3, 0);
    wait_idle(4);
    base = uops_sent;
    index = fe_accept_log.size();
    start = cycle + 2;
    lookup(a, 1, 12'h0, 2'b0, 4'd2, start);
    lookup(b, 1, 12'h0, 2'b0, 4'd2, start + 1);
    while (fe_queue.size() > 0)
      step();
    if (on_time(fe_accept_log[index + 1], fe_accept_log[index] + 1, "B0 right behind A0"))
      while (cycle < fe_accept_log[index] + 10)
        step();
    check(!response_log.exists(fe_accept_log[index + 1] + 4), "B0 behind the miss of A0 got a response");
    fill(a, 1, 12'h0, 2'b0, 4, 2);
    while (fl_queue.size() > 0)
      step();
    lookup(b, 1, 12'h0, 2'b0, 4'd2);
    lookup(c, 1, 12'h0, 2'b0, 4'd1);
    wait_idle(4);
    check(uops_sent - base == 5, $sformatf("rename saw %0d micro-ops for A0 A1 B0 B1 C0", uops_sent - base));
    check_counters(1);
  endtask

  // a lone hit into an empty queue is on rn_uop in exactly a+7
  task automatic order_latency();
    int checks_before;
    checks_before = latency_checks;
    for (int i = 0; i < 3; i++) begin
      wait_idle(4);
      lookup(make_vaddr(32'h280 + i, 16 + i, 0), 1, 12'h0, 2'b0, 4'(1 + 3 * i));
    end
    wait_idle(4);
    check(latency_checks - checks_before == 3, $sformatf("%0d of 3 lone hits checked for the a+7 latency", latency_checks - checks_before));
  endtask

  // entry point in the tag

  task automatic test_entry();
    logic [47:0] window;
    longint baseline;

    fill(48'h1000, 1);
    wait_idle(4);
    probe(48'h1010, 1, 0, "0x1010 after a fill of 0x1000");
    probe(48'h1000, 1, 1, "0x1000 after its fill");

    // an 11-micro-op window in two beats
    window = 48'h2000;
    baseline = uops_sent;
    fill(window, 1, 12'h0, 2'b0, 8, 15, 1, 0);
    fill(window + 48'h14, 1, 12'h0, 2'b0, 3, 15, 0, 1);
    wait_idle(4);
    check(uops_sent - baseline == 11, $sformatf("%0d micro-ops of an 11-micro-op window delivered", uops_sent - baseline));
    probe(window, 1, 0, "first beat of a long window");
    probe(window + 48'h14, 1, 0, "last beat of a long window");

    // the same window again, back to back with hits
    lookup(48'h1000, 1);
    fill(window, 1, 12'h0, 2'b0, 8, 15, 1, 0);
    lookup(48'h1000, 1);
    fill(window + 48'h14, 1, 12'h0, 2'b0, 3, 15, 0, 1);
    lookup(48'h1000, 1);
    wait_idle(4);
    probe(window, 1, 0, "first beat of a long window");
    probe(48'h1010, 1, 0, "0x1010");

    // a window of three beats delivers all of them and installs none
    baseline = uops_sent;
    fill(48'h5000, 1, 12'h0, 2'b0, 8, 15, 1, 0);
    fill(48'h5008, 1, 12'h0, 2'b0, 8, 15, 0, 0);
    fill(48'h5010, 1, 12'h0, 2'b0, 2, 15, 0, 1);
    wait_idle(4);
    check(uops_sent - baseline == 18, $sformatf("%0d micro-ops of an 18-micro-op window delivered", uops_sent - baseline));
    probe(48'h5000, 1, 0, "first beat of a three-beat window");
    probe(48'h5008, 1, 0, "middle beat of a three-beat window");
    probe(48'h5010, 1, 0, "last beat of a three-beat window");

    // a first beat alone and a last beat alone are not lines either
    fill(48'h3000, 1, 12'h0, 2'b0, 4, 15, 1, 0);
    fill(48'h3020, 1, 12'h0, 2'b0, 4, 15, 0, 1);
    wait_idle(4);
    probe(48'h3000, 1, 0, "beat with fl_last low");
    probe(48'h3020, 1, 0, "beat with fl_first low");

    entry_flow();

    // lookups differ in context and privilege too
    fill(48'h4000, 1, 12'h5, 2'b1);
    wait_idle(4);
    probe(48'h4000, 1, 1, "line with its own context", 12'h5, 2'b1);
    probe(48'h4000, 1, 0, "line with another context", 12'h6, 2'b1);
    probe(48'h4000, 1, 0, "line with another privilege", 12'h5, 2'b0);
    probe(48'h4000, 2, 0, "line of another domain", 12'h5, 2'b1);
    probe(48'h4000 | 48'h8000_0000_0000, 1, 0, "line with another tag", 12'h5, 2'b1);
    check_counters(1);
  endtask

  // A lone beat accepted in b enters in b+2 and fe_req_ready is high again in b+5, or in b+8 with a lookup in b.
  task automatic entry_flow();
    longint start;
    longint b;
    int index;
    for (int with_lookup = 0; with_lookup < 2; with_lookup++) begin
      wait_idle(12);
      index = fe_accept_log.size();
      start = cycle + 2;
      if (with_lookup)
        lookup(48'h1000, 1, 12'h0, 2'b0, 4'd8, start);
      fill(48'h6000 + 48'(with_lookup * 32'h800), 1, 12'h0, 2'b0, 4, 15, 1, 1, start);
      while (cycle < start + 10)
        step();
      b = fl_last_accept;
      if (on_time(b, start, "lone beat") && (!with_lookup || on_time(fe_accept_log[index], start, "lookup beside it"))) begin
        check_fe_low(b + 1, b + (with_lookup ? 7 : 4), "after a lone beat");
        check(fe_ready_log[b + (with_lookup ? 8 : 5)], $sformatf("fe_req_ready not high again in b+%0d", with_lookup ? 8 : 5));
      end
    end
    wait_idle(4);
  endtask

  // allocation

  task automatic probe_set(logic [47:0] lines [$], logic [3:0] dom, string what);
    foreach (lines[i])
      probe(lines[i], dom, model.holds(lines[i], 0, dom, 0) >= 0, what);
  endtask

  task automatic test_alloc();
    logic [47:0] lines [$];

    // empty usable masks
    set_allow(5, 8'h00);
    fill(make_vaddr(32'h400, 1, 0), 5);
    wait_idle(4);
    probe(make_vaddr(32'h400, 1, 0), 5, 0, "fill with allowed mask 0x00");
    set_way_disable(8'h08);
    set_allow(5, 8'h08);
    fill(make_vaddr(32'h401, 1, 0), 5);
    wait_idle(4);
    probe(make_vaddr(32'h401, 1, 0), 5, 0, "fill with allowed 0x08 and way 3 disabled");
    set_way_disable(8'h00);
    set_allow(5, 8'hF0);
    power_down();
    fill(make_vaddr(32'h402, 1, 0), 5);
    wait_idle(4);
    probe(make_vaddr(32'h402, 1, 0), 5, 0, "fill with allowed 0xF0 and the upper group off");
    power_up();
    fill(make_vaddr(32'h403, 1, 0), 5);
    wait_idle(4);
    probe(make_vaddr(32'h403, 1, 0), 5, 1, "fill with allowed 0xF0 after restore");
    set_allow(5, 8'hFF);
    check_counters(5);

    // quota with and without own lines in the set
    for (int i = 0; i < 6; i++)
      fill(make_vaddr(32'h410 + i, 10, 0), 7);
    set_quota(6, 2);
    fill(make_vaddr(32'h420, 10, 0), 6);
    fill(make_vaddr(32'h421, 10, 0), 6);
    wait_idle(4);
    check_counters(6);
    fill(make_vaddr(32'h422, 10, 0), 6);
    fill(make_vaddr(32'h423, 11, 0), 6);
    wait_idle(4);
    lines.delete();
    for (int i = 0; i < 6; i++)
      lines.push_back(make_vaddr(32'h410 + i, 10, 0));
    probe_set(lines, 7, "line of another domain in a set at quota");
    lines.delete();
    for (int i = 0; i < 4; i++)
      lines.push_back(make_vaddr(32'h420 + i, (i == 3) ? 11 : 10, 0));
    probe_set(lines, 6, "line of a domain at quota");
    check_counters(6);
    check_counters(7);

    // victim order: invalid ways first, then the tree
    lines.delete();
    for (int i = 0; i < 12; i++)
      lines.push_back(make_vaddr(32'h430 + i, 20, 0));
    for (int i = 0; i < 8; i++)
      fill(lines[i], 8);
    wait_idle(4);
    probe(lines[3], 8, 1, "way 3");
    probe(lines[5], 8, 1, "way 5");
    probe(lines[0], 8, 1, "way 0");
    for (int i = 8; i < 12; i++) begin
      fill(lines[i], 8);
      wait_idle(2);
      probe(lines[(i * 3) % 8], 8, model.holds(lines[(i * 3) % 8], 0, 8, 0) >= 0, "line after a tree eviction");
    end
    probe_set(lines, 8, "line after tree evictions");

    // occupancy moves on eviction
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      lines.push_back(make_vaddr(32'h440 + i, 30, 0));
      fill(lines[i], 9);
    end
    fill(make_vaddr(32'h450, 30, 0), 10);
    fill(make_vaddr(32'h451, 30, 0), 10);
    wait_idle(4);
    check_counters(9);
    check_counters(10);
    probe_set(lines, 9, "line after an eviction by another domain");

    // way disable after lines exist
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(make_vaddr(32'h460 + i, 40, 0));
    for (int i = 0; i < 4; i++)
      fill(lines[i], 11);
    wait_idle(4);
    probe(lines[2], 11, 1, "line in way 2");
    set_way_disable(8'h04);
    probe(lines[2], 11, 0, "line in way 2 after way 2 was disabled");
    probe(lines[0], 11, 0, "line in way 0 after the disable flush");
    check_counters(11);
    for (int i = 0; i < 8; i++)
      fill(lines[i], 11);
    wait_idle(4);
    probe_set(lines, 11, "line with way 2 disabled");
    set_way_disable(8'h04);
    probe_set(lines, 11, "line after rewriting the same disable mask");
    set_way_disable(8'h00);
    probe_set(lines, 11, "line after enabling way 2");
    check_counters(11);
    axi_read(12'h008);

    alloc_lru_forward();
    alloc_duplicate();
    alloc_occupancy();
    alloc_tree_sweep();
    alloc_disable_with_command();
  endtask

  // Occupancy above 64 in ways 4-7, moved away one line at a time by another domain, then a power-down.
  task automatic alloc_occupancy();
    set_allow(11, 8'hF0);
    for (int i = 0; i < set_count + 6; i++)
      fill(make_vaddr(32'h4A0 + i / 64, i % 64, 0), 11);
    wait_idle(4);
    set_allow(11, 8'h0F);
    for (int i = 0; i < set_count - 24; i++)
      fill(make_vaddr(32'h4A2, i, 0), 11);
    wait_idle(4);
    check_counters(11);
    set_allow(10, 8'h10);
    for (int i = 0; i < set_count - 19; i++)
      fill(make_vaddr(32'h4A3, i, 0), 10);
    wait_idle(4);
    check_counters(10);
    check_counters(11);
    power_down();
    check_counters(10);
    check_counters(11);
    power_up();
    check_counters(11);
    command(1'b0, 4'd11);
    wait_idle(4);
    check_counters(10);
    check_counters(11);
    set_allow(10, 8'hFF);
    set_allow(11, 8'hFF);

    // every domain: 70 lines in ways 4-7 and 20 in way 0, then the next domain takes 45 and 10 of them
    for (int dom = 0; dom < 16; dom++) begin
      int other;
      other = (dom + 1) % 16;
      command(1'b1, 4'd0);
      set_allow(dom, 8'hF0);
      for (int i = 0; i < set_count + 6; i++)
        fill(make_vaddr(32'h4A0 + i / 64, i % 64, 0), 4'(dom));
      wait_idle(4);
      set_allow(dom, 8'h01);
      for (int i = 0; i < set_count - 44; i++)
        fill(make_vaddr(32'h4A2, i, 0), 4'(dom));
      wait_idle(4);
      set_allow(other, 8'h10);
      for (int i = 0; i < set_count - 19; i++)
        fill(make_vaddr(32'h4A4, i, 0), 4'(other));
      wait_idle(4);
      set_allow(other, 8'h01);
      for (int i = 0; i < set_count - 54; i++)
        fill(make_vaddr(32'h4A5, i, 0), 4'(other));
      wait_idle(4);
      axi_read(12'h180 + 12'(4 * dom));
      axi_read(12'h180 + 12'(4 * other));
      power_down();
      axi_read(12'h180 + 12'(4 * dom));
      axi_read(12'h180 + 12'(4 * other));
      power_up();
      set_allow(dom, 8'hFF);
      set_allow(other, 8'hFF);
    end
    command(1'b1, 4'd0);
    wait_idle(4);
  endtask

  // Every set is filled, touched at a way of its own and then refilled eight times round the tree, so the
  // victims differ from set to set. A lookup of every key follows, spaced so that no miss kills the next.
  task automatic alloc_tree_sweep();
    longint start;
    command(1'b1, 4'd0);
    wait_idle(4);
    for (int way = 0; way < way_count; way++)
      for (int set = 0; set < set_count; set++)
        fill(make_vaddr(32'h4C0 + way, set, 0), 14);
    wait_idle(4);
    for (int set = 0; set < set_count; set++)
      lookup(make_vaddr(32'h4C0 + (set * 5) % 8, set, 0), 14);
    wait_idle(4);
    for (int round = 0; round < way_count; round++)
      for (int set = 0; set < set_count; set++)
        fill(make_vaddr(32'h4D0 + round, set, 0), 14);
    wait_idle(4);
    for (int set = 0; set < set_count; set++) begin
      start = cycle + 2;
      for (int key = 0; key < 2 * way_count; key++)
        lookup(make_vaddr((key < 8) ? 32'h4C0 + key : 32'h4D0 + key - 8, set, 0), 14, 12'h0, 2'b0, 4'd8, start + 5 * key);
      wait_idle(0);
    end
    wait_idle(4);
    check_counters(14);
  endtask

  // a WAY_DISABLE flush and a command offered around the cycle in which the flush may start
  task automatic alloc_disable_with_command();
    for (int offset = 0; offset < 6; offset++) begin
      fill(make_vaddr(32'h4E0, offset, 0), 2);
      fill(make_vaddr(32'h4E1, offset, 0), 3);
      wait_idle(4);
      while (aclk_en)
        step();
      dc_wait = cycle + offset;
      command(offset[0], 4'd3);
      axi_write(12'h008, {24'b0, 8'(offset[0] ? 8'h00 : 8'h80)});
      wait_idle(8);
      dc_wait = 0;
      probe(make_vaddr(32'h4E0, offset, 0), 2, 0, "line after a WAY_DISABLE flush beside a command");
      axi_read(12'h004);
    end
    set_way_disable(8'h00);
  endtask

  // The hit on K1 in cycle a points the tree at K0, so a beat K2 in a+1 to a+4 must evict K0.
  task automatic alloc_lru_forward();
    logic [47:0] k0;
    logic [47:0] k1;
    logic [47:0] k2;
    longint start;
    int index;
    set_allow(12, 8'h03);
    for (int gap = 1; gap <= 4; gap++) begin
      k1 = make_vaddr(32'h470, 49 + gap, 0);
      k0 = make_vaddr(32'h471, 49 + gap, 0);
      k2 = make_vaddr(32'h472, 49 + gap, 0);
      fill(k1, 12);
      fill(k0, 12);
      wait_idle(4);
      index = fe_accept_log.size();
      start = cycle + 2;
      lookup(k1, 12, 12'h0, 2'b0, 4'd8, start);
      fill(k2, 12, 12'h0, 2'b0, 8, 15, 1, 1, start + gap);
      wait_idle(4);
      void'(on_time(fe_accept_log[index], start, "hit on K1"));
      void'(on_time(fl_last_accept, start + gap, $sformatf("beat K2 at a+%0d", gap)));
      probe(k1, 12, 1, $sformatf("K1 after a beat at a+%0d", gap));
      probe(k0, 12, 0, $sformatf("K0 after a beat at a+%0d", gap));
      probe(k2, 12, 1, $sformatf("K2 after a beat at a+%0d", gap));
    end
    check_counters(12);
    set_allow(12, 8'hFF);
  endtask

  // a beat whose line is held is a duplicate, never a drop, even with an empty usable mask
  task automatic alloc_duplicate();
    logic [47:0] held;
    held = make_vaddr(32'h480, 60, 0);
    fill(held, 13);
    wait_idle(4);
    check_counters(13);
    set_allow(13, 8'h00);
    fill(held, 13);
    wait_idle(4);
    check_counters(13);
    fill(make_vaddr(32'h481, 60, 0), 13);
    wait_idle(4);
    check_counters(13);
    probe(held, 13, 1, "held line after its duplicate under an empty mask");
    probe(make_vaddr(32'h481, 60, 0), 13, 0, "new line under an empty mask");
    set_allow(13, 8'hFF);
  endtask

  // isolation out of sequence

  task automatic test_iso();
    logic [47:0] line;
    logic [31:0] fills_before;
    logic [31:0] drops_before;
    logic [31:0] fills_after;
    logic [31:0] drops_after;

    set_allow(12, 8'h20);
    set_allow(13, 8'h40);

    // a way-5 hit with isolation raised in cycle k, beside lines in ways 0 and 1 of the set
    fill(make_vaddr(32'h4FE, 3, 0), 1);
    fill(make_vaddr(32'h4FF, 3, 0), 1);
    for (int k = 1; k <= 6; k++) begin
      line = make_vaddr(32'h500 + k, 3, 0);
      fill(line, 12);
      wait_idle(4);
      probe(line, 12, 1, "way-5 line before isolation");
      lookup(line, 12);
      while (fe_queue.size() > 0)
        step();
      for (int i = 1; i < k; i++)
        step();
      pm_iso_en = 1'b1;
      steps(12);
      axi_read(12'h004);
      pm_iso_en = 1'b0;
      wait_idle(4);
      probe(line, 12, 0, "way-5 line after isolation");
      probe(make_vaddr(32'h4FE, 3, 0), 1, 1, "way-0 line after isolation");
      probe(make_vaddr(32'h4FF, 3, 0), 1, 1, "way-1 line after isolation");
    end
    check_counters(1);
    check_counters(12);

    // a fill into way 6 with isolation raised in each slot
    for (int k = 0; k <= 6; k++) begin
      line = make_vaddr(32'h600 + k, 4, 0);
      wait_idle(4);
      fills_before = model.fills[13];
      drops_before = model.drops;
      while (!fl_ready_seen)
        step();
      fill(line, 13);
      present();
      if (k == 0)
        pm_iso_en = 1'b1;
      step();
      for (int i = 1; i < k; i++)
        step();
      pm_iso_en = 1'b1;
      steps(12);
      pm_iso_en = 1'b0;
      wait_idle(4);

      // dropped for an empty mask, or installed and then cleared
      axi_read(12'h240 + 12'(4 * 13), 0);
      fills_after = last_read_data;
      axi_read(12'h00C, 0);
      drops_after = last_read_data;
      check((fills_after - fills_before) + (drops_after - drops_before) == 1,
            $sformatf("fill under isolation in slot %0d: fills +%0d, drops +%0d", k, fills_after - fills_before,
                      drops_after - drops_before));
      model.fills[13] = fills_after;
      model.drops = drops_after;
      axi_read(12'h180 + 12'(4 * 13));
      probe(line, 13, 0, "way-6 line after isolation");
    end

    // occupancy left by isolation must not hold the quota
    set_quota(12, 1);
    fill(make_vaddr(32'h510, 3, 0), 12);
    wait_idle(4);
    probe(make_vaddr(32'h510, 3, 0), 12, 1, "way-5 line at quota 1 after isolation");
    fill(make_vaddr(32'h511, 7, 0), 12);
    wait_idle(4);
    probe(make_vaddr(32'h511, 7, 0), 12, 0, "second line of a domain with quota 1");
    check_counters(12);
    check_counters(13);
  endtask

  // core reset in mid-traffic

  task automatic reset_traffic(int n);
    for (int i = 0; i < n; i++) begin
      lookup(make_vaddr(32'h700 + (i % 6), i % 6, 0), 1);
      if (i % 5 == 0)
        fill(make_vaddr(32'h700 + (i % 6), i % 6, 0), 1);
    end
  endtask

  task automatic test_reset_core();
    axi_t job;

    for (int phase = 0; phase < 2; phase++) begin
      for (int length = 2; length <= 3; length++) begin
        for (int i = 0; i < 6; i++)
          fill(make_vaddr(32'h700 + i, i, 0), 1);
        set_allow(3, 8'h0F);
        wait_idle(4);
        reset_traffic(40);
        steps(15);
        while (aclk_en != phase[0])
          step();

        // every valid high through the reset
        command(1'b1, 4'd0);
        axi_pair(12'h13C, 32'hFF, 12'h000);
        check(fe_queue.size() > 0 && fl_queue.size() > 0, "fetch or fill queue ran dry before the reset");
        note($sformatf("core reset of %0d cycles, aclk edge %0d", length, phase));
        present();
        core_reset(length);
        if (!write_active && !read_active)
          axi_pair(12'h13C, 32'hFF, 12'h000);
        wait_idle(8);
        axi_read(12'h10C);
        check_counters(1);
      end
    end

    reset_power_cases();

    // core reset while the upper group is off and isolated
    for (int i = 0; i < 6; i++)
      fill(make_vaddr(32'h720 + i, 9, 0), 5);
    wait_idle(4);
    power_down();
    core_reset(3);
    for (int i = 0; i < 10; i++) begin
      step();
      check(pm_sw_off_ack === 1'b1, "pm_sw_off_ack dropped after a core reset with the upper group off");
    end
    axi_read(12'h004);
    for (int i = 0; i < 6; i++)
      fill(make_vaddr(32'h720 + i, 9, 0), 5);
    wait_idle(4);
    for (int i = 0; i < 6; i++)
      probe(make_vaddr(32'h720 + i, 9, 0), 5, model.holds(make_vaddr(32'h720 + i, 9, 0), 0, 5, 0) >= 0,
            "line filled after a reset with the upper group off");
    power_up();
    for (int i = 6; i < 10; i++)
      fill(make_vaddr(32'h720 + i, 9, 0), 5);
    wait_idle(4);
    for (int i = 0; i < 10; i++)
      probe(make_vaddr(32'h720 + i, 9, 0), 5, model.holds(make_vaddr(32'h720 + i, 9, 0), 0, 5, 0) >= 0,
            "line after restore");
    check_counters(5);
  endtask

  // core reset in the power states: draining, off before isolation, in restore
  task automatic reset_power_cases();
    longint u;
    set_allow(6, 8'hF0);

    // request high and isolation low
    pm_sw_off_req = 1'b1;
    steps(30);
    check(pm_sw_off_ack === 1'b1, "pm_sw_off_ack not raised for a request");
    core_reset(2);
    set_allow(6, 8'hF0);
    fill(make_vaddr(32'h730, 1, 0), 6);
    wait_idle(4);
    probe(make_vaddr(32'h730, 1, 0), 6, 0, "upper-way beat after a reset with the request high");
    pm_sw_off_req = 1'b0;
    steps(12);
    check(pm_sw_off_ack === 1'b0, "pm_sw_off_ack still high after the request dropped");
    steps(4);
    set_allow(6, 8'hF0);
    fill(make_vaddr(32'h731, 1, 0), 6);
    wait_idle(4);
    probe(make_vaddr(32'h731, 1, 0), 6, 1, "upper-way beat after the restore that followed a reset");

    // request raised in the cycle the reset starts
    wait_idle(4);
    pm_sw_off_req = 1'b1;
    core_reset(3);
    steps(8);
    pm_sw_off_req = 1'b0;
    steps(12);

    // reset in each cycle of the restore, with isolation still high
    for (int k = 1; k <= 5; k++) begin
      wait_idle(4);
      set_allow(6, 8'hF0);
      fill(make_vaddr(32'h740 + k, 2, 0), 6);
      wait_idle(4);
      power_down();
      pm_sw_off_req = 1'b0;
      u = cycle;
      steps(k);
      note($sformatf("core reset in cycle u+%0d of a restore", k));
      core_reset(2);
      while (pm_sw_off_ack === 1'b1 && cycle < u + 40)
        step();
      check(pm_sw_off_ack === 1'b0, "restore did not finish after a core reset in the restore");
      steps(1);
      pm_iso_en = 1'b0;
      steps(4);
      set_allow(6, 8'hF0);
      fill(make_vaddr(32'h740 + k, 2, 0), 6);
      wait_idle(4);
      probe(make_vaddr(32'h740 + k, 2, 0), 6, 1, "upper-way line after a reset in the restore");
    end
    set_allow(6, 8'hFF);
  endtask

  // AXI reset alone

  task automatic test_reset_axi();
  
    for (int i = 0; i < 8; i++)
      fill(make_vaddr(32'h800 + i, i, 0), 1);
    set_quota(2, 100);
    set_allow(7, 8'h3C);
    wait_idle(4);

    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 200; i++)
        lookup(make_vaddr(32'h800 + (i % 8), i % 8, 0), 1);
      fill(make_vaddr(32'h810 + phase, 9, 0), 1);

      // open write and read, responses held back
      axi_bready_hold = 1;
      axi_rready_hold = 1;
      axi_pair(12'h11C, phase ? 32'h66 : 32'h5A, 12'h148);
      for (int i = 0; i < 40 && !(write_applied && ar_done); i++)
        step();
      check(write_applied && ar_done, "AXI requests not taken");
      steps(4);
      while (aclk_en != phase[0])
        step();

      note($sformatf("AXI reset, aclk edge %0d", phase));
      s_axi_aresetn = 1'b0;
      axi_pair(12'h120, 32'hC3, 12'h000);
      present();
      steps(4);
      s_axi_aresetn = 1'b1;
      present();
      steps(2);
      axi_bready_hold = 0;
      axi_rready_hold = 0;
      while (write_active || read_active)
        step();

      wait_idle(4);
      axi_read(12'h11C);
      axi_read(12'h148);
      axi_read(12'h120);
      axi_read(12'h11C);
      check_counters(1);
      set_allow(7, 8'h3C);
    end
    probe(make_vaddr(32'h810, 9, 0), 1, 1, "line filled during an AXI reset");
  endtask

  // domain commands

  task automatic test_domain();
    logic [47:0] lines [$];
    longint handshake;

    // domain 4 takes way 0 in odd sets and way 1 in even ones
    for (int i = 0; i < 6; i++) begin
      if (i % 2)
        fill(make_vaddr(32'h910 + i, i, 0), 4);
      fill(make_vaddr(32'h900 + i, i, 0), 3);
      if (i % 2 == 0)
        fill(make_vaddr(32'h910 + i, i, 0), 4);
    end
    wait_idle(4);

    // domain switch, with a domain-3 beat on the handshake edge
    while (!(dc_ready_seen && fl_ready_seen))
      step();
    command(1'b0, 4'd3);
    fill(make_vaddr(32'h920, 8, 0), 3);
    present();
    step();
    handshake = dc_last_accept;
    check(dc_last_accept == fl_last_accept, "command and domain-3 beat not taken at one edge");
    while (cycle < handshake + 10)
      step();
    fill(make_vaddr(32'h921, 9, 0), 3);
    fill(make_vaddr(32'h922, 10, 0), 5);
    present();
    for (int i = 0; i < 8; i++) begin
      step();
      if (i == 0 && fl_last_accept != handshake + 10)
        note($sformatf("walk-cycle beat accepted in cycle %0d of the walk", fl_last_accept - handshake));
    end
    axi_read(12'h004, 0);
    check(last_read_data[2] == 1'b1, "STATUS busy bit low during a domain switch");
    wait_idle(4);
    check(dc_done_count == 1, "no dc_done for the domain switch");

    for (int i = 0; i < 6; i++) begin
      probe(make_vaddr(32'h900 + i, i, 0), 3, 0, "domain-3 line after the switch");
      probe(make_vaddr(32'h910 + i, i, 0), 4, 1, "domain-4 line after a domain-3 switch");
    end
    probe(make_vaddr(32'h920, 8, 0), 3, 0, "domain-3 beat of the handshake edge");
    probe(make_vaddr(32'h921, 9, 0), 3, 0, "domain-3 beat of walk cycle 10");
    probe(make_vaddr(32'h922, 10, 0), 5, 1, "domain-5 beat during the walk");
    check_counters(3);
    check_counters(4);
    axi_read(12'h004);

    // a domain-3 line after dc_done is cached again
    fill(make_vaddr(32'h923, 11, 0), 3);
    wait_idle(4);
    probe(make_vaddr(32'h923, 11, 0), 3, 1, "domain-3 line filled after dc_done");

    // flush-all, then two commands back to back
    command(1'b1, 4'd0);
    wait_idle(4);
    check(dc_done_count == 2, "no dc_done for flush-all");
    probe(make_vaddr(32'h910, 0, 0), 4, 0, "line after flush-all");
    check_counters(4);
    for (int i = 0; i < 4; i++) begin
      fill(make_vaddr(32'h930 + i, i, 0), 6);
      fill(make_vaddr(32'h940 + i, i, 0), 7);
    end
    wait_idle(4);
    command(1'b0, 4'd6);
    command(1'b1, 4'd0);
    command(1'b0, 4'd7);
    while (dc_queue.size() > 0)
      step();
    wait_idle(4);
    check(dc_done_count == 5, $sformatf("%0d dc_done pulses for five commands", dc_done_count));
    probe(make_vaddr(32'h940, 0, 0), 7, 0, "line after flush-all");
    check_counters(6);
    check_counters(7);

    // lookups wait while the walk runs
    for (int i = 0; i < 4; i++)
      fill(make_vaddr(32'h950 + i, i, 0), 2);
    wait_idle(4);
    command(1'b0, 4'd3);
    for (int i = 0; i < 20; i++)
      lookup(make_vaddr(32'h950 + (i % 4), i % 4, 0), 2);
    wait_idle(4);
    check_counters(2);

    domain_beats_ahead();
  endtask

  // Beats accepted one to three cycles before a command are executed first and then cleared by it.
  task automatic domain_beats_ahead();
    longint start;
    logic [47:0] line;
    for (int op = 0; op < 2; op++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        line = make_vaddr(32'h960 + 4 * op + gap, 40 + gap, 0);
        wait_idle(4);
        start = cycle + 5;
        fill(line, 3, 12'h0, 2'b0, 8, 15, 1, 1, start - gap);
        dc_wait = start;
        command(op[0], 4'd3);
        while (dc_queue.size() > 0)
          step();
        wait_idle(4);
        void'(on_time(dc_last_accept, start, "command behind a beat"));
        void'(on_time(fl_last_accept, start - gap, $sformatf("beat %0d cycles ahead of a command", gap)));
        check_counters(3);
        probe(line, 3, 0, $sformatf("line of a beat %0d cycles ahead of a %s", gap, op ? "flush-all" : "domain switch"));
      end
    end
    dc_wait = 0;
  endtask

  // power-down and restore with traffic

  task automatic test_power();
    logic [47:0] lines [$];

    set_allow(1, 8'h0F);
    set_allow(2, 8'hF0);
    for (int i = 0; i < 8; i++) begin
      fill(make_vaddr(32'hA00 + i, i, 0), 1);
      fill(make_vaddr(32'hA10 + i, i, 0), 2);
    end
    wait_idle(4);
    for (int i = 0; i < 8; i++)
      probe(make_vaddr(32'hA10 + i, i, 0), 2, 1, "upper line before power-down");

    // power-down under lower-way hits
    for (int i = 0; i < 400; i++)
      lookup(make_vaddr(32'hA00 + (i % 8), i % 8, 0), 1);
    steps(30);
    pm_sw_off_req = 1'b1;
    for (int i = 0; i < 400 && pm_sw_off_ack !== 1'b1; i++)
      step();
    check(pm_sw_off_ack === 1'b1, "pm_sw_off_ack not raised within 400 cycles");
    steps(2);
    pm_iso_en = 1'b1;
    steps(20);
    wait_idle(4);
    axi_read(12'h004);
    for (int i = 0; i < 8; i++)
      probe(make_vaddr(32'hA10 + i, i, 0), 2, 0, "upper line while off");
    for (int i = 0; i < 8; i++)
      probe(make_vaddr(32'hA00 + i, i, 0), 1, 1, "lower line while off");
    check_counters(1);
    check_counters(2);

    // allocation while off
    set_allow(1, 8'hFF);
    lines.delete();
    for (int i = 0; i < 9; i++) begin
      lines.push_back(make_vaddr(32'hA20 + i, 20, 0));
      fill(lines[i], 6);
    end
    wait_idle(4);
    probe_set(lines, 6, "line filled while off");
    check_counters(6);
    for (int i = 0; i < 200; i++)
      lookup(lines[i % 9], 6);
    wait_idle(4);

    // a domain switch while off leaves the lines of other domains in ways 0-3
    command(1'b0, 4'd9);
    wait_idle(4);
    for (int i = 0; i < 8; i++)
      probe(make_vaddr(32'hA00 + i, i, 0), 1, 1, "lower line after a domain switch while off");
    probe_set(lines, 6, "line after a domain switch while off");
    check_counters(1);
    check_counters(6);

    // restore and eight ways again
    power_up();
    for (int i = 0; i < 9; i++)
      fill(lines[i], 6);
    wait_idle(4);
    probe_set(lines, 6, "line after restore");
    for (int i = 0; i < 8; i++)
      fill(make_vaddr(32'hA10 + i, i, 0), 2);
    wait_idle(4);
    for (int i = 0; i < 300; i++)
      lookup(make_vaddr(32'hA10 + (i % 8), i % 8, 0), 2);
    wait_idle(4);
    check_counters(2);
    check_counters(6);

    // and once more, with fills pending when the request rises
    for (int i = 0; i < 100; i++)
      lookup(make_vaddr(32'hA00 + (i % 8), i % 8, 0), 1);
    power_down();
    for (int i = 0; i < 100; i++)
      lookup(lines[i % 9], 6);
    power_up();
    wait_idle(4);
    probe_set(lines, 6, "line after a second restore");

    power_beats_around_request();
  endtask

  // A beat accepted in the request cycle r installs in ways 4-7 before the clear, one in r+1 finds no usable way.
  task automatic power_beats_around_request();
    longint r;
    for (int gap = 0; gap <= 1; gap++) begin
      wait_idle(4);
      r = cycle + 4;
      fill(make_vaddr(32'hA40 + gap, 33, 0), 2, 12'h0, 2'b0, 8, 15, 1, 1, r + gap);
      while (cycle < r)
        step();
      pm_sw_off_req = 1'b1;
      while (pm_sw_off_ack !== 1'b1 && cycle < r + 100)
        step();
      check(pm_sw_off_ack === 1'b1, "pm_sw_off_ack not raised with a beat in flight");
      void'(on_time(fl_last_accept, r + gap, $sformatf("beat at r+%0d", gap)));
      steps(2);
      pm_iso_en = 1'b1;
      steps(4);
      wait_idle(4);
      check_counters(2);
      probe(make_vaddr(32'hA40 + gap, 33, 0), 2, 0, "upper-way beat around the power-down request");
      power_up();
    end
  endtask

  // queue full and credits withheld

  task automatic test_backpressure();
    logic [47:0] lines [16];
    longint base;
    real rate;

    for (int i = 0; i < 16; i++) begin
      lines[i] = make_vaddr(32'hB00 + i, i, 0);
      fill(lines[i], 1);
    end
    wait_idle(4);

    credit_mode = CREDITS_HOLD;
    base = uops_sent;
    for (int i = 0; i < 400; i++)
      lookup(lines[i % 16], 1);
    steps(400);
    check(uops_sent - base == RENAME_CREDITS, $sformatf("%0d micro-ops sent on %0d credits", uops_sent - base, RENAME_CREDITS));

    // a trickle of one credit a cycle
    credit_mode = CREDITS_TRICKLE;
    base = uops_sent;
    steps(200);
    check(uops_sent - base >= 190 && uops_sent - base <= 200 + RENAME_CREDITS,
          $sformatf("%0d micro-ops sent on a trickle of 200 credits", uops_sent - base));

    // full rate again
    credit_mode = CREDITS_NORMAL;
    steps(30);
    window_start = cycle + 1;
    window_end = window_start + 100;
    window_uops = 0;
    while (cycle < window_end)
      step();
    rate = real'(window_uops) / real'(window_end - window_start);
    $display("recovered throughput %0.3f micro-ops per cycle", rate);
    check(rate >= 8.0, $sformatf("throughput %0.3f after credits returned", rate));
    wait_idle(4);

    // fills and short hits under a trickle
    credit_mode = CREDITS_TRICKLE;
    for (int i = 0; i < 60; i++) begin
      lookup(lines[i % 16], 1, 12'h0, 2'b0, 4'(1 + i % 8));
      if (i % 6 == 0)
        fill(make_vaddr(32'hB20 + i, i % 16, 0), 1, 12'h0, 2'b0, 1 + (i % 8));
    end
    steps(300);
    credit_mode = CREDITS_HOLD;
    steps(100);
    credit_mode = CREDITS_NORMAL;
    wait_idle(4);
    check_counters(1);
  endtask

  // register interface

  task automatic test_axi();
    logic [11:0] unmapped [8];
    logic [31:0] previous;
    longint r;

    // reset values
    axi_read(12'h000);
    axi_read(12'h004);
    axi_read(12'h008);
    axi_read(12'h00C);
    for (int d = 0; d < 16; d++) begin
      axi_read(12'h100 + 12'(4 * d));
      axi_read(12'h140 + 12'(4 * d));
      axi_read(12'h180 + 12'(4 * d));
      axi_read(12'h200 + 12'(4 * d));
      axi_read(12'h240 + 12'(4 * d));
    end

    // strobes
    axi_write(12'h108, 32'h1234_5678, 4'b0001);
    axi_read(12'h108);
    axi_write(12'h108, 32'hFFFF_FF00, 4'b1110);
    axi_read(12'h108);
    axi_write(12'h14C, 32'h0000_01FF, 4'b0001);
    axi_read(12'h14C);
    axi_write(12'h14C, 32'h0000_0100, 4'b0010);
    axi_read(12'h14C);
    axi_write(12'h14C, 32'hFFFF_FFFF, 4'b1100);
    axi_read(12'h14C);
    axi_write(12'h14C, 32'd1023);
    axi_read(12'h14C);
    axi_write(12'h14C, 32'd600);
    axi_read(12'h14C);
    axi_write(12'h008, 32'hFF, 4'b0000);
    axi_read(12'h008);
    axi_write(12'h008, 32'h0000_5A81, 4'b0010);
    axi_read(12'h008);
    for (int d = 0; d < 16; d++) begin
      axi_write(12'h100 + 12'(4 * d), 32'(8'h11 * (d + 1)));
      axi_write(12'h140 + 12'(4 * d), 32'(37 * d));
    end
    for (int d = 0; d < 16; d++) begin
      axi_read(12'h100 + 12'(4 * d));
      axi_read(12'h140 + 12'(4 * d));
    end

    // read-only and unmapped addresses
    axi_write(12'h000, 32'h0);
    axi_write(12'h004, 32'hF);
    axi_write(12'h00C, 32'h5);
    axi_write(12'h184, 32'h5);
    axi_write(12'h204, 32'h5);
    axi_write(12'h244, 32'h5);
    axi_read(12'h000);
    axi_read(12'h00C);
    axi_read(12'h184);
    axi_read(12'h204);
    axi_read(12'h244);
    unmapped = '{12'h010, 12'h0FC, 12'h1C0, 12'h1FC, 12'h280, 12'h7F0, 12'hFFC, 12'h2C4};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_read(unmapped[i]);
    end
    for (int d = 0; d < 16; d++)
      axi_read(12'h100 + 12'(4 * d));
    axi_read(12'h008);

    // address bits 1:0 are ignored
    axi_write(12'h10B, 32'h0000_0033);
    axi_read(12'h109);
    axi_read(12'h10A);
    axi_write(12'h14E, 32'h0000_0155);
    axi_read(12'h14F);
    axi_read(12'h003);
    axi_write(12'h011, 32'h1);
    axi_read(12'h1C2);

    // one register read and written at one edge
    axi_pair(12'h124, 32'h0000_0042, 12'h124);
    while (write_active || read_active || axi_jobs.size() > 0)
      step();
    check(last_read_accepted == last_write_accepted, "read and write of ALLOW[9] not taken at one edge");
    axi_read(12'h124);

    // responses held back
    axi_bready_hold = 1;
    axi_rready_hold = 1;
    axi_pair(12'h128, 32'h0000_0024, 12'h128);
    steps(20);
    axi_bready_hold = 0;
    steps(6);
    axi_rready_hold = 0;
    while (write_active || read_active)
      step();
    axi_read(12'h128);

    // restore the defaults
    for (int d = 0; d < 16; d++) begin
      axi_write(12'h100 + 12'(4 * d), 32'hFF);
      axi_write(12'h140 + 12'(4 * d), 32'd512);
    end
    axi_write(12'h008, 32'h0);
    steps(6);

    // a counter read while it increments
    for (int i = 0; i < 8; i++)
      fill(make_vaddr(32'hC00 + i, i, 0), 1);
    wait_idle(4);
    for (int i = 0; i < 300; i++)
      lookup(make_vaddr(32'hC00 + (i % 8), i % 8, 0), 1);
    previous = 0;
    for (int n = 0; n < 12; n++) begin
      steps(3 + n);
      axi_read(12'h204);
      check(last_read_data >= previous, "HITS[1] went backwards");
      previous = last_read_data;
    end
    wait_idle(4);
    check_counters(1);

    // a hit counts from the read taken two cycles after its response
    for (int k = 0; k < 8; k++) begin
      longint start;
      wait_idle(4);
      start = cycle + 2;
      lookup(make_vaddr(32'hC00 + k, k, 0), 1, 12'h0, 2'b0, 4'd8, start);
      axi_not_before = start + 1 + k;
      axi_read(12'h204);
      axi_not_before = 0;
    end

    // isolation and command bits of STATUS, and a domain switch under isolation
    pm_iso_en = 1'b1;
    steps(4);
    axi_read(12'h004);
    command(1'b0, 4'd5);
    steps(3);
    axi_read(12'h004, 0);
    check(last_read_data[2] == 1'b1, "STATUS busy bit low during a domain switch");
    wait_idle(4);
    for (int i = 0; i < 8; i++)
      probe(make_vaddr(32'hC00 + i, i, 0), 1, 1, "lower line after a domain switch under isolation");
    pm_iso_en = 1'b0;
    steps(4);
    axi_read(12'h004);
  endtask

  // random mix under the model

  task automatic test_random();
    logic [47:0] pool [48];
    logic [3:0]  pool_dom [48];
    int length;
    int burst;

    for (int i = 0; i < 48; i++) begin
      int tag;
      int set;
      tag = random_below(6);
      set = random_below(5);
      pool[i] = make_vaddr(32'hD00 + tag, set, (random_below(3) == 0) ? 8 : 0);
      pool_dom[i] = 4'(random_below(4));
    end
    length = 60;
    watchdog_cycles = 150000;

    for (int round = 0; round < length; round++) begin
      int kind;
      kind = random_below(10);

      // traffic burst
      // draws go into variables first, because simulators order the arguments of a call differently
      burst = 40 + random_below(80);
      for (int i = 0; i < burst; i++) begin
        int p;
        int count;
        int deliver;
        bit first;
        bit last;
        p = random_below(48);
        if (random_below(4) == 0) begin
          count = 1 + random_below(8);
          deliver = (random_below(4) == 0) ? random_below(16) : 15;
          first = random_below(10) != 0;
          last = random_below(10) != 0;
          fill(pool[p], pool_dom[p], 12'h0, 2'b0, count, deliver, first, last);
        end else begin
          lookup(pool[p], pool_dom[p], 12'h0, 2'b0, (random_below(3) == 0) ? 4'(random_below(16)) : 4'd8);
        end
      end
      credit_mode = (random_below(4) == 0) ? CREDITS_TRICKLE : CREDITS_NORMAL;
      axi_rready_hold = random_below(3) == 0;
      axi_bready_hold = 0;
      steps(10 + random_below(40));

      // mispredicts and commands in the middle of traffic
      if (kind == 0 || kind == 8) begin
        fe_flush = 1'b1;
        steps(2 + random_below(6));
        if (kind == 8)
          fe_flush = 1'b1;
        steps(5);
      end
      if (kind == 4)
        command(1'b0, 4'(random_below(4)));
      if (kind == 5)
        command(1'b1, 4'd0);
      steps(random_below(30));
      if (kind == 9)
        fe_flush = 1'b1;

      credit_mode = CREDITS_NORMAL;
      axi_rready_hold = 0;
      wait_idle(4);

      case (kind)
        1: begin
          int d;
          logic [7:0] mask;
          d = random_below(4);
          mask = 8'(random_word());
          mask |= 8'd1 << random_below(2);
          axi_write(12'h100 + 12'(4 * d), 32'(mask));
          steps(6);
        end
        2: begin
          int d;
          d = random_below(4);
          axi_write(12'h140 + 12'(4 * d), 32'(random_below(20)));
          steps(6);
        end
        3: begin
          axi_write(12'h008, 32'(8'(random_word()) & 8'hFC));
          steps(6);
        end
        6: begin
          power_down();
          for (int i = 0; i < 60; i++) begin
            int p;
            p = random_below(48);
            if (random_below(3) == 0)
              fill(pool[p], pool_dom[p]);
            else
              lookup(pool[p], pool_dom[p]);
          end
          wait_idle(4);
          power_up();
        end
        7: begin
          credit_mode = CREDITS_HOLD;
          for (int i = 0; i < 60; i++)
            begin
            int p;
            int q;
            p = random_below(48);
            q = random_below(48);
            lookup(pool[p], pool_dom[q]);
          end
          steps(80);
          credit_mode = CREDITS_NORMAL;
          wait_idle(4);
        end
        default: ;
      endcase

      for (int d = 0; d < 4; d++) begin
        axi_read(12'h180 + 12'(4 * d));
        axi_read(12'h200 + 12'(4 * d));
        axi_read(12'h240 + 12'(4 * d));
      end
      axi_read(12'h00C);
    end
  endtask


  function automatic void finish_run();
    $display("%0d cycles, %0d exact boundaries reached, %0d latency checks, %0d cycles of exact fe_req_ready", cycle,
             boundaries_hit, latency_checks, flow_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failing check: %s", first_failure);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    messages = 0;
    cycle = 0;
    line_serial = 0;
    fe_last_accept = -1;
    fl_last_accept = -1;
    dc_last_accept = -1;
    dc_last_done = -1;
    fe_accepted = 0;
    fl_accepted = 0;
    dc_done_count = 0;
    done_seen = 0;
    fe_pause = 0;
    fl_pause = 0;
    flush_next = 0;
    flush_at = -1;
    latency_checks = 0;
    boundaries_hit = 0;
    stall_seen = 0;
    flow_valid = 0;
    flow_ready_next = 0;
    flow_quiet_since = 0;
    flow_checks = 0;
    set_count = 64;
    way_count = 8;
    way_disable_written = -1000;
    req_high_since = -1;
    fe_wait = 0;
    fl_wait = 0;
    dc_wait = 0;
    credit_mode = CREDITS_NORMAL;
    credits_owed = 0;
    taken_now = 0;
    uops_sent = 0;
    credits_returned = 0;
    window_start = -1;
    window_end = -1;
    window_uops = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_pending = 0;
    r_pending = 0;
    last_write_accepted = -1;
    last_read_accepted = -1;
    write_active = 0;
    read_active = 0;
    write_applied = 0;
    axi_bready_hold = 0;
    axi_rready_hold = 0;
    axi_orphans_allowed = 0;
    reads_done = 0;
    writes_done = 0;
    aclk_phase = 0;
    axi_not_before = 0;
    checks_on = 0;
    pm_req_previous = 0;
    iso_previous = 0;
    rst_edge_q = 0;
    core_reset_previous = 1;
    status_fix_cycle = -1;
    ack_previous = 0;
    req_low_since = 0;
    ack_fall_due = -1;
    reset_end = 0;
    watchdog_cycles = 40000;
    last_read_data = '0;
    last_read_resp = '0;
    last_write_resp = '0;
    first_failure = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    model = new();

    initial_reset();
    if (!(test_name inside {"workload", "order", "entry", "alloc", "iso", "reset_core", "reset_axi", "domain", "power",
                            "backpressure", "axi", "random"})) begin
      check(0, {"unknown test ", test_name});
      finish_run();
    end
    ->tests_start;
  end

  // one process per test, so that each is built on its own

  task automatic end_run();
    wait_idle(8);
    finish_run();
  endtask

  initial begin @(tests_start); if (test_name == "workload") begin test_workload(); end_run(); end end
  initial begin @(tests_start); if (test_name == "order") begin test_order(); end_run(); end end
  initial begin @(tests_start); if (test_name == "entry") begin test_entry(); end_run(); end end
  initial begin @(tests_start); if (test_name == "alloc") begin test_alloc(); end_run(); end end
  initial begin @(tests_start); if (test_name == "iso") begin test_iso(); end_run(); end end
  initial begin @(tests_start); if (test_name == "reset_core") begin test_reset_core(); end_run(); end end
  initial begin @(tests_start); if (test_name == "reset_axi") begin test_reset_axi(); end_run(); end end
  initial begin @(tests_start); if (test_name == "domain") begin test_domain(); end_run(); end end
  initial begin @(tests_start); if (test_name == "power") begin test_power(); end_run(); end end
  initial begin @(tests_start); if (test_name == "backpressure") begin test_backpressure(); end_run(); end end
  initial begin @(tests_start); if (test_name == "axi") begin test_axi(); end_run(); end end
  initial begin @(tests_start); if (test_name == "random") begin test_random(); end_run(); end end

endmodule
