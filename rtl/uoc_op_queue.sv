// The op queue holds the micro-ops of hits and fill deliveries on their way to rename, QUEUE_DEPTH of
// them in eight banks of QUEUE_DEPTH/8 entries, so that eight can be written and eight read in every cycle.
// A delivery is registered at the queue's edge, then rotated so that slot i lands in bank (tail + i) mod 8
// and written. In the next cycle the banks are read at the head, rotated so that lane j comes from bank
// (head + j) mod 8, and loaded into the output register, at most eight micro-ops and never more than the
// rename credits in hand. A flush drops the edge register and every stored micro-op, while the output
// register and the credits are left as they are.
module uoc_op_queue #(
  parameter int QUEUE_DEPTH = 128,
  parameter int RENAME_CREDITS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [3:0]   in_count,
  input  logic [511:0] in_uops,
  output logic [3:0]   sent_count,
  output logic [7:0]   rn_uop_valid,
  output logic [511:0] rn_uop,
  input  logic [3:0]   rn_credit
);

  localparam int ROWS = QUEUE_DEPTH / 8;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(RENAME_CREDITS + 1);

  // Rotations by whole slots
  function automatic logic [7:0] rotate_mask(input logic [7:0] mask, input logic [2:0] amount);
    logic [7:0] value;
    value = mask;
    if (amount[0]) begin
      value = {value[6:0], value[7]};
    end
    if (amount[1]) begin
      value = {value[5:0], value[7:6]};
    end
    if (amount[2]) begin
      value = {value[3:0], value[7:4]};
    end
    return value;
  endfunction

  function automatic logic [511:0] rotate_to_banks(input logic [511:0] slots, input logic [2:0] amount);
    logic [511:0] value;
    value = slots;
    if (amount[0]) begin
      value = {value[447:0], value[511:448]};
    end
    if (amount[1]) begin
      value = {value[383:0], value[511:384]};
    end
    if (amount[2]) begin
      value = {value[255:0], value[511:256]};
    end
    return value;
  endfunction

  function automatic logic [511:0] rotate_to_lanes(input logic [511:0] banks, input logic [2:0] amount);
    logic [511:0] value;
    value = banks;
    if (amount[0]) begin
      value = {value[63:0], value[511:64]};
    end
    if (amount[1]) begin
      value = {value[127:0], value[511:128]};
    end
    if (amount[2]) begin
      value = {value[255:0], value[511:256]};
    end
    return value;
  endfunction

  logic                    clear;
  logic [3:0]              edge_count;
  logic [511:0]            edge_uops;
  logic [2:0]              tail_bank;
  logic [ROWS-1:0]         tail_row;
  logic [ROWS-1:0]         tail_row_next;
  logic [3:0]              tail_sum;
  logic [7:0]              tail_wrap;
  logic [2:0]              head_bank;
  logic [ROWS-1:0]         head_row;
  logic [ROWS-1:0]         head_row_next;
  logic [3:0]              head_sum;
  logic [7:0]              head_wrap;
  logic [COUNT_WIDTH-1:0]  stored_count;
  logic [7:0]              stored_lanes;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [7:0]              credit_lanes;
  logic [3:0]              credit_return;
  logic [7:0]              send_lanes;
  logic [3:0]              send_count;

  logic [63:0]             bank_entry [8][ROWS];
  logic [7:0]              write_mask;
  logic [511:0]            write_uops;
  logic [ROWS-1:0]         write_row [8];
  logic [ROWS-1:0]         read_row [8];
  logic [511:0]            bank_read;
  logic [511:0]            read_uops;

  assign clear = !rst_n || flush;

  // Edge register
  always_ff @(posedge clk) begin
    if (clear) begin
      edge_count <= 4'd0;
    end else if (in_valid) begin
      edge_count <= in_count;
    end else begin
      edge_count <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    edge_uops <= in_uops;
  end

  // Rotation to the tail
  assign write_mask = rotate_mask(8'hFF >> (4'd8 - edge_count), tail_bank);
  assign write_uops = rotate_to_banks(edge_uops, tail_bank);

  // Bank write
  assign tail_row_next = {tail_row[ROWS-2:0], tail_row[ROWS-1]};

  for (genvar bank = 0; bank < 8; bank++) begin : g_write_row
    assign write_row[bank] = tail_wrap[bank] ? tail_row_next : tail_row;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (write_mask[bank] && write_row[bank][row]) begin
          bank_entry[bank][row] <= write_uops[64*bank +: 64];
        end
      end
    end
  end

  // Bank read at the head
  assign head_row_next = {head_row[ROWS-2:0], head_row[ROWS-1]};

  for (genvar bank = 0; bank < 8; bank++) begin : g_read_row
    assign read_row[bank] = head_wrap[bank] ? head_row_next : head_row;
  end

  always_comb begin
    bank_read = 512'd0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        bank_read[64*bank +: 64] = bank_read[64*bank +: 64]
                                   | (bank_entry[bank][row] & {64{read_row[bank][row]}});
      end
    end
  end

  // Rotation to the lanes
  assign read_uops = rotate_to_lanes(bank_read, head_bank);

  // Micro-ops sent
  // Lane j can go out when more than j micro-ops are stored and more than j credits are in hand, so the
  // number sent is kept as a thermometer code, in which the minimum is a plain AND.
  for (genvar lane = 0; lane < 8; lane++) begin : g_send_lane
    assign stored_lanes[lane] = stored_count > COUNT_WIDTH'(lane);
    assign credit_lanes[lane] = credits > CREDIT_WIDTH'(lane);
  end

  assign send_lanes = flush ? 8'd0 : stored_lanes & credit_lanes;

  // Thermometer to binary
  assign send_count[3] = send_lanes[7];
  assign send_count[2] = send_lanes[3] && !send_lanes[7];
  assign send_count[1] = (send_lanes[1] && !send_lanes[3]) || (send_lanes[5] && !send_lanes[7]);
  assign send_count[0] = (send_lanes[0] && !send_lanes[1]) || (send_lanes[2] && !send_lanes[3])
                         || (send_lanes[4] && !send_lanes[5]) || (send_lanes[6] && !send_lanes[7]);

  // Pointers and occupancy
  // The wrap masks mark the banks whose entry lies one row further on. They are decoded here a cycle early
  // to keep the compare out of the row selects.
  assign tail_sum = {1'b0, tail_bank} + edge_count;
  assign head_sum = {1'b0, head_bank} + send_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      tail_bank <= 3'd0;
      tail_wrap <= 8'd0;
      tail_row <= ROWS'(1);
      head_bank <= 3'd0;
      head_wrap <= 8'd0;
      head_row <= ROWS'(1);
      stored_count <= '0;
    end else begin
      tail_bank <= tail_sum[2:0];
      tail_wrap <= ~(8'hFF << tail_sum[2:0]);
      head_bank <= head_sum[2:0];
      head_wrap <= ~(8'hFF << head_sum[2:0]);
      if (tail_sum[3]) begin
        tail_row <= tail_row_next;
      end
      if (head_sum[3]) begin
        head_row <= head_row_next;
      end
      stored_count <= stored_count + COUNT_WIDTH'(edge_count) - COUNT_WIDTH'(send_count);
    end
  end

  // Rename credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(RENAME_CREDITS);
      credit_return <= 4'd0;
    end else begin
      credits <= credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(send_count);
      credit_return <= rn_credit;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    rn_uop <= read_uops;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rn_uop_valid <= 8'd0;
      sent_count <= 4'd0;
    end else begin
      rn_uop_valid <= send_lanes;
      sent_count <= send_count;
    end
  end

  // The lookup side reserves space before it delivers, so a delivery always fits. The reset is compared
  // with !== to keep both checks off while it is still unknown at the start of a four-state run.
  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    flush || (32'(stored_count) + 32'(edge_count) <= QUEUE_DEPTH));

  lanes_contiguous: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((rn_uop_valid + 8'd1) & rn_uop_valid) == 8'd0);

endmodule
