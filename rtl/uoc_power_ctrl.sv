// Power controller of the switched way group (ways 4-7). On pm_sw_off_req it holds new operations, waits
// for the pipeline, the beats accepted before and the invalidate engine to drain, clears the upper valid
// bits and occupancy, stops the group's clock, holds its reset and raises pm_sw_off_ack. When the request
// drops it runs the clock with the reset held for four cycles and then drops the acknowledge. During a core
// reset it loads OFF if the domain is isolated or a power-down is requested, and ON otherwise.
module uoc_power_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic iso,

  input  logic pm_sw_off_req,
  output logic pm_sw_off_ack,

  input  logic pipe_empty,
  input  logic inval_busy,
  input  logic ahead_beats,

  output logic hi_on,
  output logic draining,
  output logic hold_next,
  output logic power_mark,
  output logic hi_clear,
  output logic hi_clock_enable,
  output logic hi_reset
);

  typedef enum logic [1:0] {
    ON,
    DRAIN,
    OFF,
    RESTORE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] count;
  logic       drain_start;
  logic       reset_off;

  // The reset clears the upper valid bits and occupancy, so a requested power-down is complete at once.
  assign reset_off = iso | pm_sw_off_req;

  always_comb begin
    state_next = state;
    hi_clear = 1'b0;
    case (state)
      ON: begin
        if (pm_sw_off_req) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipe_empty && !inval_busy && !ahead_beats && !drain_start) begin
          hi_clear = 1'b1;
          state_next = OFF;
        end
      end
      OFF: begin
        if (!pm_sw_off_req) begin
          state_next = RESTORE;
        end
      end
      default: begin
        if (count == 2'd3) begin
          state_next = ON;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= reset_off ? OFF : ON;
      count <= 2'd0;
      drain_start <= 1'b0;
      pm_sw_off_ack <= reset_off;
      hi_clock_enable <= ~reset_off;
      hi_reset <= reset_off;
    end
    else begin
      state <= state_next;
      count <= (state == RESTORE) ? count + 2'd1 : 2'd0;
      drain_start <= (state == ON) & pm_sw_off_req;
      pm_sw_off_ack <= (state_next == OFF) | (state_next == RESTORE);
      hi_clock_enable <= state_next != OFF;
      hi_reset <= (state_next == OFF) | (state_next == RESTORE);
    end
  end

  // Operations accepted up to the request still see the upper group on while they drain. The beats held in
  // the first drain cycle are marked to run before the clear, which waits one cycle for the marks.
  assign hi_on = (state == ON) | (state == DRAIN);
  assign draining = state == DRAIN;
  assign hold_next = state_next == DRAIN;
  assign power_mark = drain_start;

endmodule
