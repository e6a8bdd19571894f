// Kit cells that the RTL instantiates, for the open-tool proof

// The clamp AND has its function, so that the clamps take part in the proof.
module AND2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A & B;
endmodule

// The clock gates and the macro stay boxes, which seq_prepare.py turns into enables and ports.
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule
