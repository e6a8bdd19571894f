// Invalidate engine for domain commands and for the flush-all that follows a change of the way-disable
// register. Both first hold new lookups and fills and wait until the pipeline and the beats accepted before
// them have drained. A domain switch then
// walks the 64 sets, clearing the valid bits whose domain matches, and zeroes the domain's occupancy once the
// last walk step has passed, while a flush-all clears every valid bit and all occupancy in one cycle.
module uoc_invalidate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_pin_n,

  input  logic       dc_valid,
  output logic       dc_ready,
  input  logic       dc_op,
  input  logic [3:0] dc_dom,
  output logic       dc_done,

  input  logic       way_disable_flush,
  input  logic       pipe_empty,
  input  logic       ahead_beats,

  output logic       busy,
  output logic       busy_next,
  output logic       walk_issue,
  output logic [5:0] walk_set,
  output logic [3:0] walk_dom,
  output logic       clear_all,
  output logic       clear_dom,
  output logic [3:0] clear_dom_id,

  output logic       command_mark,
  output logic       drop_now,
  output logic [3:0] drop_dom,
  output logic       walk_drop
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WALK,
    FINISH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       ready_q;
  logic       op_q;
  logic [3:0] dom_q;
  logic       notify_q;
  logic       flush_pending;
  logic [5:0] count;
  logic       accept;
  logic       start_flush;
  logic       done;

  assign dc_ready = ready_q;
  assign accept = dc_valid & ready_q;

  // A way-disable flush waits while a command runs and starts in the next idle cycle without a handshake.
  assign start_flush = (state == IDLE) & flush_pending & ~accept;

  always_comb begin
    state_next = state;
    done = 1'b0;
    clear_all = 1'b0;
    clear_dom = 1'b0;
    case (state)
      IDLE: begin
        if (accept || start_flush) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipe_empty && !ahead_beats) begin
          if (op_q) begin
            clear_all = 1'b1;
            done = 1'b1;
            state_next = IDLE;
          end
          else begin
            state_next = WALK;
          end
        end
      end
      WALK: begin
        if (count == 6'd63) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (pipe_empty) begin
          clear_dom = 1'b1;
          done = 1'b1;
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      dc_done <= 1'b0;
      flush_pending <= 1'b0;
      count <= 6'd0;
    end
    else begin
      state <= state_next;
      ready_q <= rst_pin_n & (state_next == IDLE) & ~done;
      dc_done <= done & notify_q;
      flush_pending <= (flush_pending & ~start_flush) | way_disable_flush;
      count <= (state == WALK) ? count + 6'd1 : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_q <= dc_op;
      dom_q <= dc_dom;
      notify_q <= 1'b1;
    end
    else if (start_flush) begin
      op_q <= 1'b1;
      notify_q <= 1'b0;
    end
  end

  assign busy = state != IDLE;
  assign busy_next = state_next != IDLE;

  assign walk_issue = state == WALK;
  assign walk_set = count;
  assign walk_dom = dom_q;
  assign clear_dom_id = dom_q;

  // Beats held at the start run first. A domain switch drops the installs of its domain's beats accepted
  // from the handshake through the dc_done cycle.
  assign command_mark = accept | start_flush;
  assign drop_now = accept & ~dc_op;
  assign drop_dom = dc_dom;
  assign walk_drop = (busy | dc_done) & ~op_q;

  // Checks
  no_ready_in_reset: assert property (@(posedge clk)
    ready_q |-> rst_n);
  walk_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (state == DRAIN && state_next == WALK) |-> pipe_empty && !ahead_beats);

endmodule
