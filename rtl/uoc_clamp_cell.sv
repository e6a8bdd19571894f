// Isolation clamp to zero, one kit AND cell
module uoc_clamp_cell (
  input  logic in,
  input  logic enable_n,
  output logic out
);

  AND2x2_ASAP7_75t_R u_and (
    .A (in),
    .B (enable_n),
    .Y (out)
  );

endmodule
