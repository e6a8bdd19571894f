// Toggles on the bench of the registers that the metal-only dry run may take, before its edits

module metal_follow_survey;

  // Registers, as flow/lp_metal_eco.tcl lists them
  `include "lp_metal_survey.svh"

  wire clk = larkana_uoc_tb.clk;
  wire rst_n = larkana_uoc_tb.rst_n;

  logic previous [CANDIDATES];
  int   toggles [CANDIDATES] = '{default: 0};
  bit   sampled = 0;
  int   cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      sampled = 0;
    end else begin
      if (sampled)
        cycles++;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (sampled && !$isunknown({previous[i], candidate[i]}) && candidate[i] != previous[i])
          toggles[i]++;
        previous[i] = candidate[i];
      end
      sampled = 1;
    end
  end

  final begin
    for (int i = 0; i < CANDIDATES; i++)
      $display("SURVEY %s %0d", candidate_names[i], toggles[i]);
    if (cycles > 0) begin
      $display("PASS metal_follow_survey: %0d candidates over %0d cycles", CANDIDATES, cycles);
    end else begin
      $display("FAIL metal_follow_survey: no cycle after reset");
      $error("metal_follow_survey: no cycle after reset");
    end
  end

endmodule
