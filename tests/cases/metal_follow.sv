// Spare flops of the metal-only dry run on 2.2 against their D, at every clk edge of the bench

// The flops are named in lp_metal_flops.svh, which flow/lp_metal_eco.tcl writes beside the dry run's
// database. Each must show at every rising edge after reset the complement of the D it saw at the edge
// before (the spare scan flop has QN only), and its D must toggle. METAL_FOLLOW_FAULT swaps the always-on
// spare for a queue entry register behind its clock gate, which does not load every cycle.
`include "lp_metal_flops.svh"

module metal_follow;

  localparam int FLOPS = 2;

  wire clk = larkana_uoc_tb.clk;
  wire rst_n = larkana_uoc_tb.rst_n;

  // Flops under watch
  wire    clock [FLOPS];
  wire    data [FLOPS];
  wire    q_n [FLOPS];
  string  names [FLOPS];

`ifdef METAL_FOLLOW_FAULT
  assign clock[0] = `METAL_FOLLOW_GATED_CLK;
  assign data[0] = `METAL_FOLLOW_GATED_D;
  assign q_n[0] = `METAL_FOLLOW_GATED_QN;
  initial names[0] = `METAL_FOLLOW_GATED_NAME;
`else
  assign clock[0] = `METAL_FOLLOW_ALWAYS_ON_CLK;
  assign data[0] = `METAL_FOLLOW_ALWAYS_ON_D;
  assign q_n[0] = `METAL_FOLLOW_ALWAYS_ON_QN;
  initial names[0] = `METAL_FOLLOW_ALWAYS_ON_NAME;
`endif
  assign clock[1] = `METAL_FOLLOW_SWITCHED_CLK;
  assign data[1] = `METAL_FOLLOW_SWITCHED_D;
  assign q_n[1] = `METAL_FOLLOW_SWITCHED_QN;
  initial names[1] = `METAL_FOLLOW_SWITCHED_NAME;

  // Counts
  longint cycle = 0;
  bit     sampled = 0;
  logic   previous [FLOPS];
  int     checked [FLOPS] = '{default: 0};
  int     toggles [FLOPS] = '{default: 0};
  int     pulses [FLOPS] = '{default: 0};
  int     misses [FLOPS] = '{default: 0};
  longint first_miss [FLOPS];

  // This block wakes on clk itself, before any flop of the netlist takes its new value, so D and QN are
  // read as they stood just before the edge. The comparison is four-state, so an unknown D must give an
  // unknown QN.
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      sampled = 0;
    end else begin
      for (int i = 0; i < FLOPS; i++) begin
        if (sampled) begin
          checked[i]++;
          if (!$isunknown({previous[i], data[i]}) && data[i] != previous[i])
            toggles[i]++;
          if (q_n[i] !== ~previous[i]) begin
            if (misses[i] == 0)
              first_miss[i] = cycle;
            misses[i]++;
          end
        end
        previous[i] = data[i];
      end
      sampled = 1;
    end
  end

  for (genvar i = 0; i < FLOPS; i++) begin : g_pulses
    always @(posedge clock[i])
      if (rst_n === 1'b1)
        pulses[i]++;
  end

  // Verdict
  final begin
    string failing;
    failing = "";
    for (int i = 0; i < FLOPS; i++) begin
      $display("METAL_FOLLOW %s: %0d cycles checked, %0d clock pulses, %0d D toggles, %0d misses%s", names[i],
               checked[i], pulses[i], toggles[i], misses[i],
               misses[i] > 0 ? $sformatf(", the first at clk edge %0d", first_miss[i]) : "");
      if (checked[i] == 0 || toggles[i] == 0 || misses[i] > 0)
        failing = {failing, failing == "" ? "" : ", ", names[i]};
    end
    if (failing == "") begin
      $display("PASS metal_follow: every flop followed its D in every checked cycle");
    end else begin
      $display("FAIL metal_follow: %s", failing);
      $error("metal_follow: a flop missed its D, was never checked or saw no toggle");
    end
  end

endmodule
