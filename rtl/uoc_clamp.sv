// Clamps a bus to zero while clamp is high, one cell per bit
module uoc_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             clamp,
  output logic [WIDTH-1:0] out
);

  // The inverter is left to synthesis, so that it can be sized and buffered for its fanout of WIDTH cells.
  logic enable_n;

  assign enable_n = ~clamp;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    uoc_clamp_cell u_cell (
      .in       (in[i]),
      .enable_n (enable_n),
      .out      (out[i])
    );
  end

endmodule
