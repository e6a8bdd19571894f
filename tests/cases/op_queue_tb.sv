// Unit testbench of the op queue against a cycle-accurate reference queue

module op_queue_tb;

  parameter int QUEUE_DEPTH = 128;
  parameter int RENAME_CREDITS = 48;

  // Lookup cycles from acceptance (cycle 0) to the queue input (cycle 4)
  localparam int DELIVERY_DELAY = 4;
  localparam int SCHEDULE = 64;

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
  );

  // 952 ps clock
  always #0.476 clk = ~clk;

  // Reference queue, updated with the inputs of each cycle
  logic [63:0] model_store [$];
  int          model_edge_count;
  logic [63:0] model_edge [8];
  int          model_credits;
  int          model_credit_return;
  int          model_out_count;
  logic [63:0] model_out [8];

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
  bit          reset_request;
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

  function automatic logic [63:0] new_uop();
    serial++;
    return {serial, $urandom()};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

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
  endtask

  task automatic model_reset();
    model_store.delete();
    model_edge_count = 0;
    model_credits = RENAME_CREDITS;
    model_credit_return = 0;
    model_out_count = 0;
  endtask

  // State after the coming clock edge
  task automatic model_step();
    int send;
    if (!rst_n) begin
      model_reset();
      return;
    end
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
    end
    model_out_count = send;
    model_credits = model_credits + model_credit_return - send;
    model_credit_return = int'(rn_credit);
    if (flush) begin
      model_store.delete();
      model_edge_count = 0;
    end else begin
      for (int slot = 0; slot < model_edge_count; slot++) begin
        model_store.push_back(model_edge[slot]);
      end
      model_edge_count = in_valid ? int'(in_count) : 0;
      for (int slot = 0; slot < 8; slot++) begin
        model_edge[slot] = in_uops[64*slot +: 64];
      end
    end
    if (model_store.size() + model_edge_count == QUEUE_DEPTH) begin
      queue_was_full = 1'b1;
    end
    if (model_credits == 0 && model_store.size() > 0) begin
      starved_cycles++;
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

    // A mispredict kills everything accepted so far and reaches the queue a cycle later
    fe_flush = $urandom_range(0, 999) < flush_per_mille;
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
    if (rst_n) begin
      uops_sent += model_out_count;
    end
    rst_n = !reset_request;
    flush = rst_n && fe_flush;
    drive_rename();
    drive_lookup();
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

  // A delivery into an empty queue is on rn_uop three cycles later
  task automatic check_latency(input int count);
    inject_valid = 1'b1;
    inject_count = count;
    run(3);
    expected_latency_count = count;
    run(1);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    set_traffic(0, 0, 1, 1);
    hold_credits = 1'b0;
    flush_per_mille = 0;
    inject_valid = 1'b0;
    expected_latency_count = -1;
    apply_reset(3);

    // Empty queue, first cycle after reset
    check_latency(5);
    drain();

    // Full rate: four-cycle loop, then a loop that exactly uses every credit
    measure_throughput(1);
    measure_throughput(3);

    // Full queue: no credits come back until the queue holds QUEUE_DEPTH micro-ops
    queue_was_full = 1'b0;
    set_traffic(100, 8, 1, 4);
    hold_credits = 1'b1;
    run(QUEUE_DEPTH / 4 + 40);
    if (!queue_was_full) begin
      fail("queue never filled");
    end
    hold_credits = 1'b0;
    run(30);
    drain();

    // Random traffic, with credit stalls, flushes and resets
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

    // Flush with the output register busy and a killed delivery at the input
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

    // Reset in mid-traffic with micro-ops stored, then a delivery in the first cycle after it
    set_traffic(100, 8, 2, 6);
    hold_credits = 1'b1;
    run(30);
    apply_reset(2);
    hold_credits = 1'b0;
    check_latency(8);
    drain();

    if (flushes < 10 || killed_driven == 0 || starved_cycles < 100) begin
      fail($sformatf("too few flushes (%0d), killed deliveries driven (%0d) or cycles without credits (%0d)",
                     flushes, killed_driven, starved_cycles));
    end
    $display("%0d cycles, %0d micro-ops sent, %0d flushes, %0d cycles without credits, %0d errors", cycle,
             uops_sent, flushes, starved_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
