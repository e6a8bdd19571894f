// Co-simulation of release 2.1 (modules prefixed golden_) and release 2.2 on one random stimulus
module seq_cosim_tb;

  localparam int LINES = 48;

  // Inputs, shared
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aclk_en = 1'b0;
  logic         fe_req_valid = 1'b0;
  logic [47:0]  fe_req_vaddr = '0;
  logic [11:0]  fe_req_ctx = '0;
  logic [3:0]   fe_req_dom = '0;
  logic [1:0]   fe_req_priv = '0;
  logic [3:0]   fe_req_limit = '0;
  logic         fe_flush = 1'b0;
  logic         fl_valid = 1'b0;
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
  logic         dc_op = 1'b0;
  logic [3:0]   dc_dom = '0;
  logic [3:0]   rn_credit = '0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 1'b0;
  logic         pm_sw_off_req = 1'b0;
  logic         pm_iso_en = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;

  // Outputs of each copy
  `define OUTPUTS(prefix) \
    logic         prefix``_fe_req_ready; \
    logic         prefix``_fe_rsp_valid; \
    logic         prefix``_fe_rsp_hit; \
    logic [3:0]   prefix``_fe_rsp_count; \
    logic         prefix``_fl_ready; \
    logic         prefix``_dc_ready; \
    logic         prefix``_dc_done; \
    logic [7:0]   prefix``_rn_uop_valid; \
    logic [511:0] prefix``_rn_uop; \
    logic         prefix``_s_axi_awready; \
    logic         prefix``_s_axi_wready; \
    logic         prefix``_s_axi_bvalid; \
    logic [1:0]   prefix``_s_axi_bresp; \
    logic         prefix``_s_axi_arready; \
    logic         prefix``_s_axi_rvalid; \
    logic [31:0]  prefix``_s_axi_rdata; \
    logic [1:0]   prefix``_s_axi_rresp; \
    logic         prefix``_pm_sw_off_ack; \
    logic [17:0]  prefix``_scan_out;

  `OUTPUTS(golden)
  `OUTPUTS(revised)

  `define CONNECT(prefix) \
    .clk, .rst_n, .aclk_en, .fe_req_valid, .fe_req_vaddr, .fe_req_ctx, .fe_req_dom, .fe_req_priv, \
    .fe_req_limit, .fe_flush, .fl_valid, .fl_vaddr, .fl_ctx, .fl_dom, .fl_priv, .fl_count, .fl_deliver, \
    .fl_first, .fl_last, .fl_uops, .dc_valid, .dc_op, .dc_dom, .rn_credit, .s_axi_aresetn, .s_axi_awvalid, \
    .s_axi_awaddr, .s_axi_awprot, .s_axi_wvalid, .s_axi_wdata, .s_axi_wstrb, .s_axi_bready, .s_axi_arvalid, \
    .s_axi_araddr, .s_axi_arprot, .s_axi_rready, .pm_sw_off_req, .pm_iso_en, .scan_en, .test_mode, .scan_in, \
    .fe_req_ready   (prefix``_fe_req_ready), \
    .fe_rsp_valid   (prefix``_fe_rsp_valid), \
    .fe_rsp_hit     (prefix``_fe_rsp_hit), \
    .fe_rsp_count   (prefix``_fe_rsp_count), \
    .fl_ready       (prefix``_fl_ready), \
    .dc_ready       (prefix``_dc_ready), \
    .dc_done        (prefix``_dc_done), \
    .rn_uop_valid   (prefix``_rn_uop_valid), \
    .rn_uop         (prefix``_rn_uop), \
    .s_axi_awready  (prefix``_s_axi_awready), \
    .s_axi_wready   (prefix``_s_axi_wready), \
    .s_axi_bvalid   (prefix``_s_axi_bvalid), \
    .s_axi_bresp    (prefix``_s_axi_bresp), \
    .s_axi_arready  (prefix``_s_axi_arready), \
    .s_axi_rvalid   (prefix``_s_axi_rvalid), \
    .s_axi_rdata    (prefix``_s_axi_rdata), \
    .s_axi_rresp    (prefix``_s_axi_rresp), \
    .pm_sw_off_ack  (prefix``_pm_sw_off_ack), \
    .scan_out       (prefix``_scan_out)

  golden_larkana_uoc u_golden (`CONNECT(golden));
  larkana_uoc u_revised (`CONNECT(revised));

  always #5 clk = ~clk;

  // Run settings
  int unsigned seed = 1;
  longint      cycles = 100000;
  longint      cycle = 0;

  function automatic int unsigned below(int unsigned n);
    return (n <= 1) ? 0 : $urandom % n;
  endfunction

  function automatic bit chance(int unsigned per_thousand);
    return below(1000) < per_thousand;
  endfunction

  // Comparison
  // Both copies start with every register unknown, so outputs are compared in four states (!==), and the
  // summary counts the cycles in which 2.1 still showed unknown bits.
  longint differing_cycles = 0;
  longint first_difference = -1;
  longint unknown_cycles = 0;
  longint last_unknown = -1;
  int     reported = 0;

  function automatic void difference(string port, logic [511:0] golden_value, logic [511:0] revised_value);
    if (reported < 12)
      $display("FAIL seed %0d cycle %0d: %s differs, 2.1 %h, 2.2 %h", seed, cycle, port, golden_value, revised_value);
    reported++;
  endfunction

  `define COMPARE(port) \
    if (golden_``port !== revised_``port) begin \
      difference(`"port`", 512'(golden_``port), 512'(revised_``port)); \
      differs = 1'b1; \
    end \
    if ($isunknown(golden_``port)) \
      unknown = 1'b1;

  function automatic void compare_outputs();
    bit differs = 1'b0;
    bit unknown = 1'b0;
    `COMPARE(fe_req_ready)
    `COMPARE(fe_rsp_valid)
    `COMPARE(fe_rsp_hit)
    `COMPARE(fe_rsp_count)
    `COMPARE(fl_ready)
    `COMPARE(dc_ready)
    `COMPARE(dc_done)
    `COMPARE(rn_uop_valid)
    `COMPARE(rn_uop)
    `COMPARE(s_axi_awready)
    `COMPARE(s_axi_wready)
    `COMPARE(s_axi_bvalid)
    `COMPARE(s_axi_bresp)
    `COMPARE(s_axi_arready)
    `COMPARE(s_axi_rvalid)
    `COMPARE(s_axi_rdata)
    `COMPARE(s_axi_rresp)
    `COMPARE(pm_sw_off_ack)
    `COMPARE(scan_out)
    if (differs) begin
      differing_cycles++;
      if (first_difference < 0)
        first_difference = cycle;
    end
    if (unknown) begin
      unknown_cycles++;
      last_unknown = cycle;
    end
  endfunction

  // Lines that lookups and beats share, few sets so that sets fill and evict
  typedef struct {
    logic [47:0] vaddr;
    logic [11:0] ctx;
    logic [3:0]  dom;
    logic [1:0]  priv;
  } key_t;

  key_t lines [LINES];

  function automatic void make_lines();
    for (int i = 0; i < LINES; i++) begin
      logic [36:0] tag;
      logic [5:0]  set;
      logic [4:0]  entry;
      tag = (i % 3 == 0) ? 37'(below(4)) : {$urandom, 5'(below(32))};
      set = (i % 4 == 3) ? 6'(below(64)) : 6'(below(6));
      entry = chance(800) ? 5'd0 : 5'(below(32));
      lines[i].vaddr = {tag, set, entry};
      lines[i].ctx = chance(700) ? 12'h5A3 : 12'(below(4096));
      lines[i].dom = chance(850) ? 4'(below(4)) : 4'(below(16));
      lines[i].priv = 2'(below(4));
    end
  endfunction

  function automatic logic [511:0] random_uops();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // Core reset, and the quiet periods around configuration writes
  bit     core_reset;
  bit     quiet;
  longint quiet_since = -1;

  // Fetch
  typedef enum int {FETCH_RUN, FETCH_MISS} fetch_state_t;
  fetch_state_t fetch_state = FETCH_RUN;
  key_t   in_flight [longint];
  longint last_lookup = -100;
  longint lookups = 0, hits = 0, misses = 0, flushes = 0;
  int     fetch_rate = 500;

  // Decoder
  typedef struct {
    key_t         key;
    logic [3:0]   count;
    logic [3:0]   deliver;
    bit           first;
    bit           last;
    logic [511:0] uops;
    bit           for_miss;
  } beat_t;

  beat_t  beats [$];
  int     miss_beats_left = 0;
  longint beats_taken = 0;
  longint beat_gap = 0;
  bit     beats_held = 1'b0;

  // Commands
  bit     command_running = 1'b0;
  longint commands = 0;

  // AXI
  typedef enum int {WRITE_IDLE, WRITE_QUIET, WRITE_STATUS, WRITE_SEND, WRITE_RESPONSE} write_state_t;
  write_state_t write_state = WRITE_IDLE;
  bit     write_config;
  bit     aw_done, w_done;
  int     bready_delay, rready_delay;
  bit     read_active = 1'b0;
  bit     ar_done;
  bit     status_read = 1'b0;
  bit     status_busy;
  longint axi_writes = 0, axi_config_writes = 0, axi_reads = 0, axi_dropped = 0;

  // Power
  typedef enum int {POWER_ON, POWER_REQUEST, POWER_ACKED, POWER_ISOLATED, POWER_RESTORE, POWER_RELEASE} power_state_t;
  power_state_t power_state = POWER_ON;
  longint power_mark;
  longint power_downs = 0;

  // Rename
  typedef enum int {CREDIT_NORMAL, CREDIT_TRICKLE, CREDIT_RANDOM, CREDIT_STALL} credit_mode_t;
  credit_mode_t credit_mode = CREDIT_NORMAL;
  longint credit_mode_end = 0;
  int     owed = 0;
  longint uops_taken = 0, longest_stall = 0;

  // Resets
  int     reset_left = 0;
  int     aresetn_left = 0;
  longint core_resets = 0, axi_resets = 0;

  // What the stimulus reached, read from 2.1
  longint fill_writes_lo = 0, fill_writes_hi = 0, queue_full_cycles = 0, deepest = 0;

  // Values of the cycle that just ended, for its handshakes
  bit fe_valid_q, fe_ready_q, fl_valid_q, fl_ready_q, dc_valid_q, dc_ready_q, aclk_q;
  bit aw_fire_q, w_fire_q, ar_fire_q, b_fire_q, r_fire_q, axi_reset_q;

  function automatic void drop_everything();
    in_flight.delete();
    beats.delete();
    miss_beats_left = 0;
    fetch_state = FETCH_RUN;
    command_running = 1'b0;
    owed = 0;
    fe_req_valid = 1'b0;
    fl_valid = 1'b0;
    dc_valid = 1'b0;
  endfunction

  function automatic void queue_window(key_t key, bit for_miss);
    int total;
    int beat_count;
    total = chance(800) ? 1 + below(8) : 9 + below(16);
    beat_count = (total + 7) / 8;
    for (int index = 0; index < beat_count; index++) begin
      beat_t beat;
      int in_beat;
      in_beat = (index == beat_count - 1) ? total - 8 * index : 8;
      beat.key = key;
      beat.count = 4'(in_beat);
      beat.deliver = chance(700) ? 4'(in_beat + below(16 - in_beat)) : 4'(below(16));
      beat.first = (index == 0);
      beat.last = (index == beat_count - 1);
      beat.uops = random_uops();
      beat.for_miss = for_miss;
      beats.push_back(beat);
    end
    if (for_miss)
      miss_beats_left = beat_count;
  endfunction

  // Transfers at the edge that ended the last cycle
  function automatic void take_transfers();
    if (fe_valid_q && fe_ready_q) begin
      key_t key;
      key.vaddr = fe_req_vaddr;
      key.ctx = fe_req_ctx;
      key.dom = fe_req_dom;
      key.priv = fe_req_priv;
      in_flight[cycle - 1] = key;
      last_lookup = cycle - 1;
      lookups++;
      fe_req_valid = 1'b0;
    end

    if (fl_valid_q && fl_ready_q) begin
      if (beats[0].for_miss) begin
        miss_beats_left--;
        if (miss_beats_left == 0)
          fetch_state = FETCH_RUN;
      end
      void'(beats.pop_front());
      beats_taken++;
      fl_valid = 1'b0;
      beat_gap = cycle + below(4);
    end

    if (dc_valid_q && dc_ready_q) begin
      dc_valid = 1'b0;
      command_running = 1'b1;
      commands++;
    end

    if (aclk_q) begin
      if (axi_reset_q) begin
        if (write_state != WRITE_IDLE || read_active)
          axi_dropped++;
        if (write_state == WRITE_SEND || write_state == WRITE_RESPONSE)
          write_state = WRITE_IDLE;
        if (write_state == WRITE_STATUS)
          write_state = WRITE_QUIET;
        read_active = 1'b0;
        status_read = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end else begin
        if (aw_fire_q) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (w_fire_q) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (b_fire_q) begin
          write_state = WRITE_IDLE;
          axi_writes++;
          if (write_config)
            axi_config_writes++;
        end
        if (ar_fire_q) begin
          ar_done = 1'b1;
          s_axi_arvalid = 1'b0;
        end
        if (r_fire_q) begin
          read_active = 1'b0;
          axi_reads++;
          if (status_read) begin
            status_read = 1'b0;
            status_busy = golden_s_axi_rdata[3] || golden_s_axi_rdata[2];
          end
        end
      end
    end
  endfunction

  // What the outputs of this cycle tell the agents
  function automatic void observe();
    int taken;
    if (golden_fe_rsp_valid === 1'b1 && in_flight.exists(cycle - 4)) begin
      if (golden_fe_rsp_hit === 1'b1) begin
        hits++;
      end else begin
        misses++;
        if (fetch_state == FETCH_RUN && !fe_flush) begin
          fetch_state = FETCH_MISS;
          fe_req_valid = 1'b0;
          queue_window(in_flight[cycle - 4], 1'b1);
        end
      end
    end
    foreach (in_flight[accepted])
      if (accepted <= cycle - 4)
        in_flight.delete(accepted);

    if (golden_dc_done === 1'b1)
      command_running = 1'b0;

    taken = $countones(golden_rn_uop_valid);
    owed += taken;
    uops_taken += taken;

    if (u_golden.u_wg_lo.write_way_q != 4'd0)
      fill_writes_lo++;
    if (u_golden.u_wg_hi.write_way_q != 4'd0)
      fill_writes_hi++;
    if (u_golden.u_queue.stored_count > deepest)
      deepest = u_golden.u_queue.stored_count;
    if (u_golden.u_queue.stored_count >= 152)
      queue_full_cycles++;

    // The core is in reset from the first aclk edge that samples rst_n low, and rename with it.
    core_reset = (u_golden.rst_q_n !== 1'b1);
    if (core_reset)
      drop_everything();
  endfunction

  // Agents
  function automatic void drive_resets();
    if (reset_left > 0) begin
      reset_left--;
      rst_n = (reset_left == 0);
    end else if (power_state == POWER_ON && !pm_sw_off_req && !pm_iso_en && below(25000) == 0) begin
      reset_left = 2 + below(11);
      rst_n = 1'b0;
      core_resets++;
    end
    if (aresetn_left > 0) begin
      aresetn_left--;
      s_axi_aresetn = (aresetn_left == 0);
    end else if (below(30000) == 0) begin
      aresetn_left = 2 + below(8);
      s_axi_aresetn = 1'b0;
      axi_resets++;
    end
  endfunction

  function automatic void drive_fetch();
    fe_flush = 1'b0;
    if (core_reset)
      return;
    if (below(3000) == 0) begin
      fe_flush = 1'b1;
      flushes++;
      fe_req_valid = 1'b0;
      fl_valid = 1'b0;
      beats.delete();
      miss_beats_left = 0;
      fetch_state = FETCH_RUN;
      foreach (in_flight[accepted])
        if (accepted >= cycle - 3)
          in_flight.delete(accepted);
      return;
    end
    if (fetch_state != FETCH_RUN || quiet) begin
      fe_req_valid = 1'b0;
      return;
    end
    if (below(2000) == 0)
      fetch_rate = chance(300) ? 50 + below(200) : 600 + below(400);
    if (fe_req_valid && chance(20))
      fe_req_valid = 1'b0;
    if (!fe_req_valid && below(1000) < fetch_rate) begin
      key_t key;
      key = lines[below(LINES)];
      fe_req_valid = 1'b1;
      fe_req_vaddr = key.vaddr;
      fe_req_ctx = key.ctx;
      fe_req_dom = key.dom;
      fe_req_priv = key.priv;
      fe_req_limit = chance(750) ? 4'(8 + below(8)) : 4'(below(8));
    end
  endfunction

  function automatic void drive_decoder();
    bit held;
    if (core_reset || fe_flush)
      return;
    if (beats.size() == 0 && fetch_state == FETCH_RUN && !quiet && chance(8))
      queue_window(lines[below(LINES)], 1'b0);
    held = quiet || beats_held || cycle < beat_gap;
    if (fl_valid || beats.size() == 0 || held)
      return;
    fl_valid = 1'b1;
    fl_vaddr = beats[0].key.vaddr;
    fl_ctx = beats[0].key.ctx;
    fl_dom = beats[0].key.dom;
    fl_priv = beats[0].key.priv;
    fl_count = beats[0].count;
    fl_deliver = beats[0].deliver;
    fl_first = beats[0].first;
    fl_last = beats[0].last;
    fl_uops = beats[0].uops;
  endfunction

  function automatic void drive_commands();
    if (core_reset || dc_valid || command_running || quiet)
      return;
    if (below(2500) == 0) begin
      dc_valid = 1'b1;
      dc_op = chance(400);
      dc_dom = chance(800) ? 4'(below(4)) : 4'(below(16));
    end
  endfunction

  function automatic logic [11:0] config_address(output logic [31:0] data);
    int kind;
    kind = below(10);
    data = $urandom;
    if (kind < 2) begin
      data[7:0] = chance(600) ? 8'h00 : 8'(1 << below(8)) | (chance(300) ? 8'($urandom) : 8'h00);
      return 12'h008;
    end
    if (kind < 6) begin
      data[7:0] = chance(500) ? 8'hFF : 8'($urandom);
      return 12'h100 + 12'(4 * below(16));
    end
    data[9:0] = chance(400) ? 10'(1 + below(8)) : 10'($urandom);
    return 12'h140 + 12'(4 * below(16));
  endfunction

  function automatic logic [11:0] any_address();
    case (below(8))
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return 12'h100 + 12'(4 * below(64));
      5: return 12'h200 + 12'(4 * below(32));
      6: return 12'(4 * below(1024));
      default: return 12'(below(4096));
    endcase
  endfunction

  // Writes of WAY_DISABLE, ALLOW and QUOTA wait until no lookup is in flight and STATUS shows no beat held
  // and no command busy, and fetch and decoder hold off until the write's response, as the interface asks.
  function automatic void drive_axi();
    logic [31:0] data;
    quiet = write_config && write_state != WRITE_IDLE;
    if (!aclk_en)
      return;

    case (write_state)
      WRITE_IDLE: begin
        if (!core_reset && below(400) == 0) begin
          write_config = chance(700);
          aw_done = 1'b0;
          w_done = 1'b0;
          bready_delay = chance(700) ? 0 : below(6);
          if (write_config) begin
            quiet_since = cycle;
            write_state = WRITE_QUIET;
          end else begin
            s_axi_awaddr = any_address();
            s_axi_wdata = $urandom;
            s_axi_wstrb = 4'($urandom);
            write_state = WRITE_SEND;
          end
        end
      end
      WRITE_QUIET: begin
        if (cycle > last_lookup + 8 && cycle > quiet_since + 8 && !read_active && !fl_valid) begin
          read_active = 1'b1;
          ar_done = 1'b0;
          status_read = 1'b1;
          status_busy = 1'b1;
          rready_delay = 0;
          s_axi_araddr = 12'h004;
          write_state = WRITE_STATUS;
        end
      end
      WRITE_STATUS: begin
        if (!read_active) begin
          if (status_busy || fl_valid) begin
            write_state = WRITE_QUIET;
            quiet_since = cycle;
          end else begin
            s_axi_awaddr = config_address(data);
            s_axi_wdata = data;
            s_axi_wstrb = chance(800) ? 4'hF : 4'($urandom);
            write_state = WRITE_SEND;
          end
        end
      end
      WRITE_SEND: begin
        if (!aw_done && !s_axi_awvalid && (chance(700) || w_done))
          s_axi_awvalid = 1'b1;
        if (!w_done && !s_axi_wvalid && (chance(700) || aw_done))
          s_axi_wvalid = 1'b1;
        if (aw_done && w_done)
          write_state = WRITE_RESPONSE;
      end
      WRITE_RESPONSE: begin
        if (bready_delay > 0)
          bready_delay--;
      end
      default: ;
    endcase
    s_axi_bready = (write_state == WRITE_RESPONSE && bready_delay == 0) || chance(100);

    if (!read_active && !core_reset && write_state != WRITE_QUIET && below(150) == 0) begin
      read_active = 1'b1;
      ar_done = 1'b0;
      rready_delay = chance(700) ? 0 : below(6);
      s_axi_araddr = any_address();
    end
    if (read_active && !ar_done)
      s_axi_arvalid = 1'b1;
    if (read_active && ar_done && rready_delay > 0)
      rready_delay--;
    s_axi_rready = (read_active && ar_done && rready_delay == 0) || chance(100);
    quiet = write_config && write_state != WRITE_IDLE;
  endfunction

  // Power-down and restore in the order of the interface, with traffic running while the group is off
  function automatic void drive_power();
    case (power_state)
      POWER_ON: begin
        beats_held = 1'b0;
        if (!core_reset && below(8000) == 0) begin
          pm_sw_off_req = 1'b1;
          power_state = POWER_REQUEST;
          power_downs++;
        end
      end
      POWER_REQUEST: begin
        if (golden_pm_sw_off_ack === 1'b1) begin
          power_state = POWER_ACKED;
          power_mark = cycle + 2 + below(4);
        end
      end
      POWER_ACKED: begin
        if (cycle >= power_mark) begin
          pm_iso_en = 1'b1;
          power_state = POWER_ISOLATED;
          power_mark = cycle + 2 + below(chance(500) ? 40 : 3000);
        end
      end
      POWER_ISOLATED: begin
        if (cycle >= power_mark) begin
          pm_sw_off_req = 1'b0;
          beats_held = 1'b1;
          fl_valid = 1'b0;
          power_state = POWER_RESTORE;
          power_mark = cycle + 5 + below(4);
        end
      end
      POWER_RESTORE: begin
        fl_valid = 1'b0;
        if (cycle >= power_mark && golden_pm_sw_off_ack === 1'b0) begin
          pm_iso_en = 1'b0;
          power_state = POWER_RELEASE;
          power_mark = cycle + 2;
        end
      end
      POWER_RELEASE: begin
        fl_valid = 1'b0;
        if (cycle >= power_mark) begin
          beats_held = 1'b0;
          power_state = POWER_ON;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_credits();
    int give;
    if (cycle >= credit_mode_end) begin
      case (below(10))
        0, 1: begin
          credit_mode = CREDIT_STALL;
          credit_mode_end = cycle + 20 + below(chance(300) ? 3000 : 300);
          if (credit_mode_end - cycle > longest_stall)
            longest_stall = credit_mode_end - cycle;
        end
        2: credit_mode = CREDIT_TRICKLE;
        3, 4: credit_mode = CREDIT_RANDOM;
        default: credit_mode = CREDIT_NORMAL;
      endcase
      if (credit_mode != CREDIT_STALL)
        credit_mode_end = cycle + 50 + below(2000);
    end
    give = (owed > 8) ? 8 : owed;
    case (credit_mode)
      CREDIT_TRICKLE: give = (give > 0 && chance(500)) ? 1 : 0;
      CREDIT_RANDOM:  give = below(give + 1);
      CREDIT_STALL:   give = 0;
      default: ;
    endcase
    if (core_reset)
      give = 0;
    owed -= give;
    rn_credit = 4'(give);
  endfunction

  function automatic void keep_handshakes();
    fe_valid_q = fe_req_valid;
    fe_ready_q = (golden_fe_req_ready === 1'b1);
    fl_valid_q = fl_valid;
    fl_ready_q = (golden_fl_ready === 1'b1);
    dc_valid_q = dc_valid;
    dc_ready_q = (golden_dc_ready === 1'b1);
    aclk_q = aclk_en;
    aw_fire_q = s_axi_awvalid && golden_s_axi_awready === 1'b1;
    w_fire_q = s_axi_wvalid && golden_s_axi_wready === 1'b1;
    ar_fire_q = s_axi_arvalid && golden_s_axi_arready === 1'b1;
    b_fire_q = write_state == WRITE_RESPONSE && s_axi_bready && golden_s_axi_bvalid === 1'b1;
    r_fire_q = read_active && ar_done && s_axi_rready && golden_s_axi_rvalid === 1'b1;
    axi_reset_q = !rst_n || !s_axi_aresetn;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    make_lines();
    $display("cosim: seed %0d, %0d cycles", seed, cycles);
    reset_left = 8;
    aresetn_left = 8;

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;
      take_transfers();
      compare_outputs();
      observe();
      aclk_en = ~aclk_en;
      drive_resets();
      drive_power();
      drive_fetch();
      drive_decoder();
      drive_commands();
      drive_axi();
      drive_credits();
      if (!core_reset)
        scan_in = 18'($urandom);
      keep_handshakes();
      if (reset_left == 0 && cycle - last_lookup > 50000 && !quiet)
        break;
    end

    $display("cosim: seed %0d, %0d cycles; lookups %0d (hits %0d, misses %0d), beats %0d, fill writes %0d low and %0d high",
             seed, cycle, lookups, hits, misses, beats_taken, fill_writes_lo, fill_writes_hi);
    $display("cosim: micro-ops to rename %0d, deepest queue %0d, cycles with the queue at 152 or more %0d, longest credit stall %0d",
             uops_taken, deepest, queue_full_cycles, longest_stall);
    $display("cosim: flushes %0d, commands %0d, power-downs %0d, core resets %0d, AXI resets %0d",
             flushes, commands, power_downs, core_resets, axi_resets);
    $display("cosim: AXI writes %0d (%0d to WAY_DISABLE, ALLOW or QUOTA), reads %0d, dropped by a reset %0d",
             axi_writes, axi_config_writes, axi_reads, axi_dropped);
    $display("cosim: cycles with unknown bits on an output of 2.1: %0d, the last in cycle %0d", unknown_cycles, last_unknown);
    if (cycle < cycles)
      $error("FAIL seed %0d: no lookup accepted for 50000 cycles, the stimulus stalled at cycle %0d", seed, cycle);
    else if (differing_cycles > 0)
      $error("FAIL seed %0d: outputs differ in %0d of %0d cycles, first in cycle %0d", seed, differing_cycles, cycle,
             first_difference);
    else if (lookups == 0 || fill_writes_lo == 0 || fill_writes_hi == 0 || axi_config_writes == 0)
      $error("FAIL seed %0d: the stimulus did not reach lookups, fills of both groups and configuration writes", seed);
    else
      $display("PASS seed %0d: every output equal in all %0d cycles", seed, cycle);
    $finish;
  end

endmodule
