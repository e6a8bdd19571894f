// Unit testbench of the op queue against a cycle-accurate reference queue

module op_queue_tb;

`ifndef OP_QUEUE_DEPTH
  `define OP_QUEUE_DEPTH 128
`endif
  parameter int QUEUE_DEPTH = `OP_QUEUE_DEPTH;
  parameter int RENAME_CREDITS = 48;

  localparam int ROWS = QUEUE_DEPTH / 8;

  // Lookup cycles from acceptance (cycle 0) to the queue input (cycle 4)
  localparam int DELIVERY_DELAY = 4;
  localparam int SCHEDULE = 64;

`ifndef CLOCK_PERIOD_NS
  `define CLOCK_PERIOD_NS 0.952
`endif
  localparam int PERIOD_PS = int'(`CLOCK_PERIOD_NS * 1000.0);
  localparam int HIGH_PS = PERIOD_PS / 2;
  localparam int LOW_PS = PERIOD_PS - HIGH_PS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         in_valid = 1'b0;
  logic [3:0]   in_count = 4'd0;
  logic [511:0] in_uops = 512'd0;
  logic [3:0]   sent_count;
  logic [7:0]   rn_uop_valid;
  logic [511:0] rn_uop;
  logic [3:0]   rn_credit = 4'd0;
  logic         scan_en = 1'b0;

  uoc_op_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .RENAME_CREDITS(RENAME_CREDITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_count(in_count),
    .in_uops(in_uops),
    .sent_count(sent_count),
    .rn_uop_valid(rn_uop_valid),
    .rn_uop(rn_uop),
    .rn_credit(rn_credit)
`ifdef UOC_CLOCK_GATES
    , .scan_en(scan_en)
`endif
  );

  // 952 ps clock unless CLOCK_PERIOD_NS is given
  always begin
    #(LOW_PS / 1000.0) clk = 1'b1;
    #(HIGH_PS / 1000.0) clk = 1'b0;
  end

`ifdef UOC_CLOCK_GATES
  // Clock gate of each entry
  wire [ROWS-1:0] gate_enable [8];
  wire [ROWS-1:0] gate_clk [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_probe_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_probe_row
      assign gate_enable[bank][row] = dut.g_bank[bank].g_row[row].u_gate.enable;
      assign gate_clk[bank][row] = dut.g_bank[bank].g_row[row].u_gate.gated_clk;
    end
  end
`endif

  // Reference queue, updated with the inputs of each cycle
  logic [63:0] model_store [$];
  int          model_edge_count;
  logic [63:0] model_edge [8];
  int          model_credits;
  int          model_credit_return;
  int          model_out_count;
  logic [63:0] model_out [8];

  // Entries of the reference, at position row * 8 + bank, with the head and tail positions
  logic [63:0] model_entry [QUEUE_DEPTH];
  logic [63:0] model_rn_uop [8];
  int          model_head;
  int          model_tail;
  bit          write_now [QUEUE_DEPTH];
  bit          pulse_now [QUEUE_DEPTH];

  // Lookup side: deliveries accepted and on their way to the queue input
  int          pipe_count [DELIVERY_DELAY];
  bit          pipe_valid [DELIVERY_DELAY];
  bit          pipe_killed [DELIVERY_DELAY];
  logic [63:0] pipe_uops [DELIVERY_DELAY][8];
  int          reserved;
  bit          fe_flush;

  // Rename side: credits due back, by cycle
  int          credit_schedule [SCHEDULE];
  int          credits_due;

  // Knobs of the running phase
  int          accept_percent;
  int          max_count;
  int          latency_min;
  int          latency_max;
  bit          hold_credits;
  int          flush_per_mille;
  int          flush_on_delivery_percent;
  bit          reset_request;
  bit          scan_request;
  bit          inject_valid;
  int          inject_count;
  int          expected_latency_count;

  // Bookkeeping
  int          cycle;
  int          errors;
  int          serial;
  int          uops_sent;
  int          flushes;
  int          killed_driven;
  int          starved_cycles;
  bit          queue_was_full;
  int          full_cycles;
  int          max_stored;
  int          tail_wraps;
  int          head_wraps;
  int          flush_writes;
  bit [7:0]    flush_tail_banks;
  int          entry_writes [QUEUE_DEPTH];
  int          entry_reads [QUEUE_DEPTH];
  bit          closed_stretch;
  int          model_write_cycles;
  int          gate_open_cycles;
  int          scan_cycles;

  // Cases and clock gate checks
  string       case_name;
  bit          case_open;
  int          case_start;
  int          case_failures;
  string       case_first;
  int          cases_passed;
  int          cases_failed;
  int          stray_failures;
  int          messages;
  bit          clock_checks_on;
  int          gate_checks;
  int          clock_checks;
  int          gate_errors;
  int          gate_enable_failures [QUEUE_DEPTH];
  int          gate_clock_failures [QUEUE_DEPTH];

  function automatic logic [63:0] new_uop();
    serial++;
    return {serial, $urandom()};
  endfunction

  function automatic void report(input int at, input string message);
    if (case_open) begin
      case_failures++;
      if (case_failures == 1) begin
        case_first = $sformatf("cycle %0d: %s", at, message);
      end
    end else begin
      stray_failures++;
    end
    if (messages < 30) begin
      $display("CHECK FAIL cycle %0d: %s%s", at, case_open ? {"[", case_name, "] "} : "", message);
    end
    messages++;
  endfunction

  task automatic fail(input string message);
    errors++;
    report(cycle, message);
  endtask

  function automatic void gate_fail(input int at, input string message);
    gate_errors++;
    report(at, message);
  endfunction

  function automatic void case_begin(input string name);
    case_name = name;
    case_open = 1'b1;
    case_start = cycle;
    case_failures = 0;
    case_first = "";
  endfunction

  function automatic void case_end(input string note = "");
    if (case_failures == 0) begin
      cases_passed++;
      $display("PASS %s: %0d cycles%s", case_name, cycle - case_start, note);
    end else begin
      cases_failed++;
      $display("FAIL %s: %0d checks failed in %0d cycles, first at %s", case_name, case_failures,
               cycle - case_start, case_first);
    end
    case_open = 1'b0;
  endfunction

  // Outputs against the reference
  task automatic check_outputs();
    logic [7:0] expected_valid;
    expected_valid = 8'((9'd1 << model_out_count) - 9'd1);
    if (rn_uop_valid !== expected_valid) begin
      fail($sformatf("rn_uop_valid %b, expected %b", rn_uop_valid, expected_valid));
    end
    if (sent_count !== 4'(model_out_count)) begin
      fail($sformatf("sent_count %0d, expected %0d", sent_count, model_out_count));
    end
    for (int lane = 0; lane < model_out_count; lane++) begin
      if (rn_uop[64*lane +: 64] !== model_out[lane]) begin
        fail($sformatf("lane %0d %h, expected %h", lane, rn_uop[64*lane +: 64], model_out[lane]));
      end
    end

    // The output register loads in every cycle, so the lanes that are not valid carry the entries after them.
    for (int lane = model_out_count; lane < 8; lane++) begin
      if (rn_uop[64*lane +: 64] !== model_rn_uop[lane]) begin
        fail($sformatf("lane %0d (not valid) %h, expected %h", lane, rn_uop[64*lane +: 64], model_rn_uop[lane]));
      end
    end
  endtask

  // Entries written at the coming edge: the edge register's micro-ops from the tail on. The entries have
  // no reset or clear, so a flush or reset in the same cycle does not stop the write.
  task automatic predict_writes();
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      write_now[position] = 1'b0;
    end
    for (int slot = 0; slot < model_edge_count; slot++) begin
      write_now[(model_tail + slot) % QUEUE_DEPTH] = 1'b1;
    end
  endtask

`ifdef UOC_CLOCK_GATES
  // Each gate's enable against the reference's writes
  task automatic check_gates();
    bit any_open;
    any_open = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        gate_checks++;
        if (gate_enable[bank][row] !== write_now[row * 8 + bank]) begin
          gate_enable_failures[row * 8 + bank]++;
          gate_fail(cycle, $sformatf("gate g_bank[%0d].g_row[%0d] enable %b, expected %b", bank, row,
                                     gate_enable[bank][row], write_now[row * 8 + bank]));
        end
        if (gate_enable[bank][row] !== 1'b0) begin
          any_open = 1'b1;
        end
      end
    end
    if (closed_stretch && any_open) begin
      gate_open_cycles++;
    end
  endtask

  // Gated clocks in the middle of each phase: high where the entry is written or scan enable is high
  always @(posedge clk) begin
    if (clock_checks_on) begin
      #(HIGH_PS / 2000.0);
      for (int bank = 0; bank < 8; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          clock_checks++;
          if (gate_clk[bank][row] !== pulse_now[row * 8 + bank]) begin
            gate_clock_failures[row * 8 + bank]++;
            gate_fail(cycle - 1, $sformatf("gate g_bank[%0d].g_row[%0d] gated clock %b in the high phase, expected %b",
                                           bank, row, gate_clk[bank][row], pulse_now[row * 8 + bank]));
          end
        end
      end
      @(negedge clk);
      #(LOW_PS / 2000.0);
      for (int bank = 0; bank < 8; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          clock_checks++;
          if (gate_clk[bank][row] !== 1'b0) begin
            gate_clock_failures[row * 8 + bank]++;
            gate_fail(cycle - 1, $sformatf("gate g_bank[%0d].g_row[%0d] gated clock %b in the low phase", bank,
                                           row, gate_clk[bank][row]));
          end
        end
      end
    end
  end
`endif

  task automatic model_reset();
    model_store.delete();
    model_edge_count = 0;
    model_credits = RENAME_CREDITS;
    model_credit_return = 0;
    model_out_count = 0;
    model_head = 0;
    model_tail = 0;
  endtask

  // State after the coming clock edge
  task automatic model_step();
    int send;
    int written;

    // Output register, from the entries at the head
    for (int lane = 0; lane < 8; lane++) begin
      model_rn_uop[lane] = model_entry[(model_head + lane) % QUEUE_DEPTH];
    end

    // Entry writes, slot i to bank (tail + i) mod 8; scan enable clocks every entry
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      if (write_now[position] || scan_en) begin
        model_entry[position] = model_edge[(position % 8 - model_tail % 8 + 8) % 8];
      end
      if (write_now[position]) begin
        entry_writes[position]++;
      end
    end
    written = model_edge_count;
    if (written > 0) begin
      model_write_cycles++;
    end

    if (!rst_n) begin
      model_reset();
    end else begin
      send = 0;
      if (!flush) begin
        send = model_store.size();
        if (send > 8) begin
          send = 8;
        end
        if (send > model_credits) begin
          send = model_credits;
        end
      end
      for (int lane = 0; lane < send; lane++) begin
        model_out[lane] = model_store.pop_front();
        if (model_out[lane] !== model_entry[(model_head + lane) % QUEUE_DEPTH]) begin
          fail($sformatf("reference queue and reference entry %0d disagree", (model_head + lane) % QUEUE_DEPTH));
        end
        entry_reads[(model_head + lane) % QUEUE_DEPTH]++;
      end
      model_out_count = send;
      model_credits = model_credits + model_credit_return - send;
      model_credit_return = int'(rn_credit);
      if (flush) begin
        if (written > 0) begin
          flush_writes++;
          flush_tail_banks[model_tail % 8] = 1'b1;
        end
        model_store.delete();
        model_edge_count = 0;
        model_head = 0;
        model_tail = 0;
      end else begin
        for (int slot = 0; slot < written; slot++) begin
          model_store.push_back(model_edge[slot]);
        end
        if (model_tail + written >= QUEUE_DEPTH) begin
          tail_wraps++;
        end
        model_tail = (model_tail + written) % QUEUE_DEPTH;
        if (model_head + send >= QUEUE_DEPTH) begin
          head_wraps++;
        end
        model_head = (model_head + send) % QUEUE_DEPTH;
        model_edge_count = in_valid ? int'(in_count) : 0;
      end
      if (model_store.size() + model_edge_count == QUEUE_DEPTH) begin
        queue_was_full = 1'b1;
        full_cycles++;
      end
      if (model_store.size() > max_stored) begin
        max_stored = model_store.size();
      end
      if (model_credits == 0 && model_store.size() > 0) begin
        starved_cycles++;
      end
    end

    // The edge register's micro-ops load in every cycle; only its count is cleared.
    for (int slot = 0; slot < 8; slot++) begin
      model_edge[slot] = in_uops[64*slot +: 64];
    end
  endtask

  // Rename model: credits come back a random latency after the micro-ops, at most eight a cycle
  task automatic drive_rename();
    int latency;
    if (!rst_n) begin
      for (int index = 0; index < SCHEDULE; index++) begin
        credit_schedule[index] = 0;
      end
      credits_due = 0;
      rn_credit = 4'($urandom_range(0, 8));
      return;
    end
    credits_due += credit_schedule[cycle % SCHEDULE];
    credit_schedule[cycle % SCHEDULE] = 0;
    if (hold_credits) begin
      rn_credit = 4'd0;
    end else if (credits_due > 8) begin
      rn_credit = 4'd8;
    end else begin
      rn_credit = 4'(credits_due);
    end
    credits_due -= int'(rn_credit);
    latency = $urandom_range(latency_min, latency_max);
    credit_schedule[(cycle + latency) % SCHEDULE] += model_out_count;
  endtask

  // Lookup model: acceptance against reserved space, delivery four cycles later, kill on fe_flush
  task automatic drive_lookup();
    int count;
    if (!rst_n) begin
      for (int stage = 0; stage < DELIVERY_DELAY; stage++) begin
        pipe_valid[stage] = 1'b0;
      end
      reserved = 0;
      in_valid = 1'($urandom_range(0, 1));
      in_count = 4'($urandom_range(0, 8));
      in_uops = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      fe_flush = 1'b0;
      return;
    end

    // Space comes back when micro-ops are on rn_uop, and all of it on a flush
    if (flush) begin
      reserved = 0;
    end else begin
      reserved -= model_out_count;
    end

    // Queue input
    in_valid = 1'b0;
    in_count = 4'($urandom_range(0, 8));
    for (int slot = 0; slot < 8; slot++) begin
      in_uops[64*slot +: 64] = {$urandom(), $urandom()};
    end
    if (pipe_valid[0] && (!pipe_killed[0] || (flush && $urandom_range(0, 1) == 1))) begin
      in_valid = 1'b1;
      in_count = 4'(pipe_count[0]);
      for (int slot = 0; slot < pipe_count[0]; slot++) begin
        in_uops[64*slot +: 64] = pipe_uops[0][slot];
      end
      if (pipe_killed[0]) begin
        killed_driven++;
      end
    end
    if (inject_valid) begin
      in_valid = 1'b1;
      in_count = 4'(inject_count);
      for (int slot = 0; slot < inject_count; slot++) begin
        in_uops[64*slot +: 64] = new_uop();
      end
      reserved += inject_count;
      inject_valid = 1'b0;
    end
    for (int stage = 0; stage < DELIVERY_DELAY - 1; stage++) begin
      pipe_valid[stage] = pipe_valid[stage+1];
      pipe_killed[stage] = pipe_killed[stage+1];
      pipe_count[stage] = pipe_count[stage+1];
      pipe_uops[stage] = pipe_uops[stage+1];
    end

    // Acceptance
    pipe_valid[DELIVERY_DELAY-1] = 1'b0;
    pipe_killed[DELIVERY_DELAY-1] = 1'b0;
    if ($urandom_range(0, 99) < accept_percent) begin
      count = $urandom_range(0, max_count);
      if (max_count == 8 && accept_percent == 100) begin
        count = 8;
      end
      if (count > QUEUE_DEPTH - reserved) begin
        count = QUEUE_DEPTH - reserved;
      end
      if (count > 0 || $urandom_range(0, 3) == 0) begin
        pipe_valid[DELIVERY_DELAY-1] = 1'b1;
        pipe_count[DELIVERY_DELAY-1] = count;
        for (int slot = 0; slot < count; slot++) begin
          pipe_uops[DELIVERY_DELAY-1][slot] = new_uop();
        end
        reserved += count;
      end
    end

    // A mispredict kills everything accepted so far and reaches the queue a cycle later, where the
    // second knob aims it at a cycle in which the edge register holds the delivery driven now.
    fe_flush = $urandom_range(0, 999) < flush_per_mille;
    if (in_valid && in_count > 0 && $urandom_range(0, 99) < flush_on_delivery_percent) begin
      fe_flush = 1'b1;
    end
    if (fe_flush) begin
      flushes++;
      for (int stage = 0; stage < DELIVERY_DELAY; stage++) begin
        pipe_killed[stage] = 1'b1;
      end
    end
  endtask

  // One cycle: check, drive, predict
  task automatic step();
    @(negedge clk);
    check_outputs();
    if (expected_latency_count >= 0) begin
      if (rn_uop_valid !== 8'((9'd1 << expected_latency_count) - 9'd1)) begin
        fail($sformatf("delivery of %0d not on rn_uop three cycles later", expected_latency_count));
      end
      expected_latency_count = -1;
    end
    predict_writes();
`ifdef UOC_CLOCK_GATES
    check_gates();
`endif
    if (closed_stretch && model_edge_count > 0) begin
      fail("a write in the stretch meant to have none");
    end
    if (rst_n) begin
      uops_sent += model_out_count;
    end
    rst_n = !reset_request;
    flush = rst_n && fe_flush;
    scan_en = scan_request;
    if (scan_en) begin
      scan_cycles++;
    end
    drive_rename();
    drive_lookup();
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      pulse_now[position] = write_now[position] || scan_en;
    end
    clock_checks_on = 1'b1;
    model_step();
    cycle++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic apply_reset(input int cycles);
    reset_request = 1'b1;
    run(cycles);
    reset_request = 1'b0;
  endtask

  task automatic set_traffic(input int accept, input int largest, input int shortest, input int longest);
    accept_percent = accept;
    max_count = largest;
    latency_min = shortest;
    latency_max = longest;
  endtask

  // Drain with no new traffic, then every credit must be back
  task automatic drain();
    set_traffic(0, 0, 1, 1);
    hold_credits = 1'b0;
    flush_per_mille = 0;
    flush_on_delivery_percent = 0;
    run(QUEUE_DEPTH / 8 + 40);
    if (model_store.size() != 0 || model_out_count != 0) begin
      fail("queue did not drain");
    end
    if (model_credits + model_credit_return + credits_due != RENAME_CREDITS) begin
      fail("credits lost in the reference");
    end
  endtask

  // Sustained full deliveries; the rename latency sets the credit loop
  task automatic measure_throughput(input int latency);
    int start;
    set_traffic(100, 8, latency, latency);
    run(200);
    start = uops_sent;
    run(400);
    $display("throughput with a %0d-cycle credit loop: %0d micro-ops in 400 cycles", latency + 3,
             uops_sent - start);
    if (uops_sent - start != 3200) begin
      fail($sformatf("throughput %0d micro-ops in 400 cycles, expected 3200", uops_sent - start));
    end
    drain();
  endtask

  // A delivery into an empty queue is on rn_uop three cycles later. Random flushes are held off meanwhile,
  // because one would drop the delivery.
  task automatic check_latency(input int count);
    int flush_rate;
    flush_rate = flush_per_mille;
    flush_per_mille = 0;
    inject_valid = 1'b1;
    inject_count = count;
    run(3);
    expected_latency_count = count;
    run(1);
    flush_per_mille = flush_rate;
  endtask

  task automatic clear_entry_counts();
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      entry_writes[position] = 0;
      entry_reads[position] = 0;
    end
  endtask

  function automatic int entries_not_written();
    int count = 0;
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      if (entry_writes[position] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int entries_not_read();
    int count = 0;
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      if (entry_reads[position] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int seed;
    int failed_total;
    int fewest;
    int held_full;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    set_traffic(0, 0, 1, 1);
    hold_credits = 1'b0;
    flush_per_mille = 0;
    flush_on_delivery_percent = 0;
    inject_valid = 1'b0;
    expected_latency_count = -1;
    $display("op_queue_tb: QUEUE_DEPTH %0d", QUEUE_DEPTH);
    $display("op_queue_tb: %0d ps clock", PERIOD_PS);
    apply_reset(3);

    // Empty queue, first cycle after reset
    case_begin("latency into an empty queue");
    check_latency(5);
    drain();
    case_end();

    // Full rate: four-cycle loop, then a loop that exactly uses every credit
    case_begin("throughput with a 4-cycle credit loop");
    measure_throughput(1);
    case_end();

    case_begin("throughput with a 6-cycle credit loop");
    measure_throughput(3);
    case_end();

    // Full queue: rn_credit stays 0 until the queue holds QUEUE_DEPTH micro-ops and for 400 cycles after
    case_begin("full queue with credits withheld");
    queue_was_full = 1'b0;
    full_cycles = 0;
    set_traffic(100, 8, 1, 4);
    hold_credits = 1'b1;
    run(QUEUE_DEPTH / 4 + 40);
    if (!queue_was_full) begin
      fail("queue never filled");
    end
    full_cycles = 0;
    run(400);
    held_full = full_cycles;
    if (held_full != 400) begin
      fail($sformatf("queue full in %0d of the 400 cycles with credits withheld", held_full));
    end
    hold_credits = 1'b0;
    run(30);
    drain();
    case_end($sformatf(", held full for %0d", held_full));

    // Random traffic, with credit stalls, flushes and resets
    case_begin("random traffic with credit stalls, flushes and resets");
    for (int phase = 0; phase < 40; phase++) begin
      set_traffic($urandom_range(20, 100), 8, 1, $urandom_range(1, 12));
      flush_per_mille = ($urandom_range(0, 1) == 1) ? 15 : 0;
      for (int part = 0; part < 5; part++) begin
        hold_credits = $urandom_range(0, 3) == 0;
        run($urandom_range(10, 60));
      end
      hold_credits = 1'b0;
      if (phase % 8 == 7) begin
        apply_reset($urandom_range(1, 3));
        check_latency($urandom_range(1, 8));
      end
    end
    case_end();

    // Flush with the output register busy and a killed delivery at the input
    case_begin("flush with the output register busy");
    set_traffic(100, 8, 1, 1);
    flush_per_mille = 0;
    run(40);
    fe_flush = 1'b1;
    flushes++;
    for (int stage = 0; stage < DELIVERY_DELAY; stage++) begin
      pipe_killed[stage] = 1'b1;
    end
    run(20);
    drain();
    case_end();

    // Reset in mid-traffic with micro-ops stored, then a delivery in the first cycle after it
    case_begin("reset in mid-traffic");
    set_traffic(100, 8, 2, 6);
    hold_credits = 1'b1;
    run(30);
    apply_reset(2);
    hold_credits = 1'b0;
    check_latency(8);
    drain();
    case_end();

    // Deliveries of 0 to 8 until every entry has been written and read back at least twice
    case_begin("every entry written and read back");
    clear_entry_counts();
    set_traffic(90, 8, 1, 3);
    for (int part = 0; part < 200; part++) begin
      run(20);
      fewest = entry_writes[0];
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        if (entry_writes[position] < fewest) begin
          fewest = entry_writes[position];
        end
        if (entry_reads[position] < fewest) begin
          fewest = entry_reads[position];
        end
      end
      if (fewest >= 2) begin
        break;
      end
    end
    drain();
    if (entries_not_written() != 0 || entries_not_read() != 0) begin
      fail($sformatf("%0d entries never written, %0d never read back", entries_not_written(), entries_not_read()));
    end
    case_end($sformatf(", %0d of %0d entries written and read back", QUEUE_DEPTH - entries_not_read(),
                       QUEUE_DEPTH));

    // Flushes aimed at cycles in which the edge register writes a delivery, at every tail bank
    case_begin("flush with writes in flight");
    flush_writes = 0;
    flush_tail_banks = 8'h00;
    set_traffic(90, 8, 1, 4);
    flush_on_delivery_percent = 5;
    for (int part = 0; part < 400 && (flush_writes < 32 || flush_tail_banks != 8'hFF); part++) begin
      run(10);
    end
    flush_on_delivery_percent = 0;
    drain();
    if (flush_writes < 32 || flush_tail_banks != 8'hFF) begin
      fail($sformatf("%0d flushes with a write, at tail banks %b", flush_writes, flush_tail_banks));
    end
    case_end($sformatf(", %0d flushes with a write, tail banks %b", flush_writes, flush_tail_banks));

    // An idle queue, a reset, and idle again: nothing is written, so every gate stays closed
    case_begin("reset with every gate closed, then traffic");
    model_write_cycles = 0;
    gate_open_cycles = 0;
    closed_stretch = 1'b1;
    run(40);
    apply_reset(4);
    run(20);
    closed_stretch = 1'b0;
    if (gate_open_cycles != 0) begin
      fail($sformatf("a gate open in %0d cycles of the idle stretch", gate_open_cycles));
    end
    clear_entry_counts();
    set_traffic(80, 8, 1, 6);
    run(300);
    drain();
    if (entry_writes[0] == 0) begin
      fail("bank 0 row 0 not written after the reset");
    end
    case_end($sformatf(", %0d cycles with a write after the stretch", model_write_cycles));

    // No flush or reset, with stalls that let the queue fill up to near full
    case_begin("head and tail wrap around the rows");
    tail_wraps = 0;
    head_wraps = 0;
    max_stored = 0;
    set_traffic(90, 8, 1, 8);
    for (int part = 0; part < 300 && (tail_wraps < 6 || head_wraps < 6 || max_stored < QUEUE_DEPTH - 16); part++) begin
      hold_credits = $urandom_range(0, 2) == 0;
      run($urandom_range(5, 40));
    end
    hold_credits = 1'b0;
    drain();
    if (tail_wraps < 6 || head_wraps < 6 || max_stored < QUEUE_DEPTH - 16) begin
      fail($sformatf("%0d tail wraps, %0d head wraps, at most %0d stored", tail_wraps, head_wraps, max_stored));
    end
    case_end($sformatf(", %0d tail and %0d head wraps, up to %0d stored", tail_wraps, head_wraps, max_stored));

`ifdef UOC_CLOCK_GATES
    // Scan enable on an empty queue: every gated clock follows clk, and every entry loads
    case_begin("scan enable opens every gate");
    scan_cycles = 0;
    set_traffic(0, 0, 1, 1);
    run(4);
    scan_request = 1'b1;
    run(16);
    scan_request = 1'b0;
    run(4);
    set_traffic(80, 8, 1, 6);
    run(200);
    drain();
    if (scan_cycles != 16) begin
      fail($sformatf("scan enable high in %0d cycles", scan_cycles));
    end
    case_end($sformatf(", %0d with scan enable", scan_cycles));
`endif

    case_begin("traffic coverage");
    if (flushes < 10 || killed_driven == 0 || starved_cycles < 100) begin
      fail($sformatf("too few flushes (%0d), killed deliveries driven (%0d) or cycles without credits (%0d)",
                     flushes, killed_driven, starved_cycles));
    end
    case_end();

    $display("%0d cycles, %0d micro-ops sent, %0d flushes, %0d cycles without credits, %0d errors", cycle,
             uops_sent, flushes, starved_cycles, errors);
`ifdef UOC_CLOCK_GATES
    $display("clock gates: %0d enable checks, %0d gated clock checks, %0d failed", gate_checks, clock_checks,
             gate_errors);
    if (gate_checks == 0 || clock_checks == 0) begin
      report(cycle, "no clock gate check ran");
    end
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      if (gate_enable_failures[position] + gate_clock_failures[position] > 0) begin
        $display("GATE FAIL g_bank[%0d].g_row[%0d]: %0d enable and %0d gated clock checks failed", position % 8,
                 position / 8, gate_enable_failures[position], gate_clock_failures[position]);
      end
    end
`endif
    failed_total = cases_failed + (stray_failures > 0 ? 1 : 0);
    if (stray_failures > 0) begin
      $display("%0d failed checks outside any case", stray_failures);
    end
    $display("op_queue_tb: %0d passed, %0d failed", cases_passed, failed_total);
    if (failed_total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("CHECK FAIL watchdog expired in cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
