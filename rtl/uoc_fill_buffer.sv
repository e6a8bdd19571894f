// Two-line buffer between the decoder and the lookup pipeline. Each accepted beat waits in its entry until
// the pipeline issues it, in acceptance order, and is released when its line register loads in cycle 3.
// An entry carries whether the beat may be installed (first and last beat of its window, and not dropped
// by a domain switch) and whether it is still delivered (no flush since it was accepted).
module uoc_fill_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         flush,

  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [47:0]  fl_vaddr,
  input  logic [11:0]  fl_ctx,
  input  logic [3:0]   fl_dom,
  input  logic [1:0]   fl_priv,
  input  logic [3:0]   fl_count,
  input  logic [3:0]   fl_deliver,
  input  logic         fl_first,
  input  logic         fl_last,
  input  logic [511:0] fl_uops,

  input  logic         command_mark,
  input  logic         power_mark,
  input  logic         drop_now,
  input  logic [3:0]   drop_dom,
  input  logic         walk_drop,
  input  logic [3:0]   walk_dom,

  input  logic         issue,
  input  logic         release_head,
  output logic         pending,
  output logic         pending_next,
  output logic         nonempty,
  output logic         head_ahead_command,
  output logic         head_ahead_power,
  output logic         ahead_command,
  output logic         ahead_power,

  output logic [47:0]  head_vaddr,
  output logic [11:0]  head_ctx,
  output logic [3:0]   head_dom,
  output logic [1:0]   head_priv,
  output logic [3:0]   head_count,
  output logic [3:0]   head_deliver_count,
  output logic         head_install_ok,
  output logic         head_deliver_ok,
  output logic [511:0] head_uops
);

  logic [1:0]         entry_valid;
  logic [1:0]         entry_issued;
  logic [1:0]         entry_install;
  logic [1:0]         entry_deliver;
  logic [1:0]         entry_ahead_command;
  logic [1:0]         entry_ahead_power;
  logic [1:0][47:0]   entry_vaddr;
  logic [1:0][11:0]   entry_ctx;
  logic [1:0][3:0]    entry_dom;
  logic [1:0][1:0]    entry_priv;
  logic [1:0][3:0]    entry_count;
  logic [1:0][3:0]    entry_deliver_count;
  logic [1:0][511:0]  entry_uops;
  logic               head;
  logic               tail;
  logic               ready_q;
  logic               accept;

  assign fl_ready = ready_q;
  assign accept = fl_valid & ready_q;

  // Install rule of a new beat
  logic       beat_marked;
  logic       beat_install;
  logic [3:0] beat_deliver_count;

  assign beat_marked = (drop_now & (fl_dom == drop_dom)) | (walk_drop & (fl_dom == walk_dom));
  assign beat_install = fl_first & fl_last & ~beat_marked;
  assign beat_deliver_count = (fl_deliver < fl_count) ? fl_deliver : fl_count;

  // Entry flags
  // A command or a power-down marks the beats already held as ahead of it. They still issue while the
  // command or power-down holds the pipeline, and it waits for them, so that they run before it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_issued[i] <= 1'b0;
        entry_install[i] <= 1'b0;
        entry_deliver[i] <= 1'b0;
        entry_ahead_command[i] <= 1'b0;
        entry_ahead_power[i] <= 1'b0;
      end
      else if (accept && tail == 1'(i)) begin
        entry_valid[i] <= 1'b1;
        entry_issued[i] <= 1'b0;
        entry_install[i] <= beat_install;
        entry_deliver[i] <= 1'b1;
        entry_ahead_command[i] <= 1'b0;
        entry_ahead_power[i] <= 1'b0;
      end
      else begin
        entry_valid[i] <= entry_valid[i] & ~(release_head & head == 1'(i));
        entry_issued[i] <= entry_issued[i] | (issue & head == 1'(i));
        entry_deliver[i] <= entry_deliver[i] & ~flush;
        entry_ahead_command[i] <= entry_ahead_command[i] | command_mark;
        entry_ahead_power[i] <= entry_ahead_power[i] | power_mark;
      end
    end
  end

  // A free entry follows the pins, so that the wide load needs no handshake in its select.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_valid[i]) begin
        entry_vaddr[i] <= fl_vaddr;
        entry_ctx[i] <= fl_ctx;
        entry_dom[i] <= fl_dom;
        entry_priv[i] <= fl_priv;
        entry_count[i] <= fl_count;
        entry_deliver_count[i] <= beat_deliver_count;
        entry_uops[i] <= fl_uops;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
    end
    else begin
      head <= head ^ release_head;
      tail <= tail ^ accept;
    end
  end

  // Ready
  // Ready is registered. The pin handshake selects between the two outcomes at the end, and the reset
  // pin clears ready on the edge at which it is first sampled low.
  logic [1:0] kept;

  assign kept = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} - {1'b0, release_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= rst_pin_n & (accept ? (kept == 2'd0) : (kept != 2'd2));
    end
  end

  // Issue state
  // Only the head entry can be in the pipeline, and it is released before the next one issues.
  logic head_waiting;
  logic other_waiting;

  assign head_waiting = entry_valid[head] & ~entry_issued[head];
  assign other_waiting = entry_valid[~head];
  assign pending = head_waiting;
  assign pending_next = accept | (head_waiting & ~issue) | other_waiting;
  assign nonempty = |entry_valid;
  assign head_ahead_command = entry_ahead_command[head];
  assign head_ahead_power = entry_ahead_power[head];
  assign ahead_command = |(entry_valid & entry_ahead_command);
  assign ahead_power = |(entry_valid & entry_ahead_power);

  // Head
  assign head_vaddr = entry_vaddr[head];
  assign head_ctx = entry_ctx[head];
  assign head_dom = entry_dom[head];
  assign head_priv = entry_priv[head];
  assign head_count = entry_count[head];
  assign head_deliver_count = entry_deliver_count[head];
  assign head_install_ok = entry_install[head];
  assign head_deliver_ok = entry_deliver[head];
  assign head_uops = entry_uops[head];

  // Checks
  no_ready_in_reset: assert property (@(posedge clk)
    ready_q |-> rst_n);
  no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> !entry_valid[tail]);
  issue_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue |-> head_waiting);
  release_issued: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_head |-> entry_valid[head] && entry_issued[head]);

endmodule
