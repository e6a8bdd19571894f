// Scan shift through all 18 chains of the layout netlist at once
module scan_shift_tb;

  `include "scan_chains.svh"
  `include "dut_ports.svh"

  localparam int CHAINS = 18;
  localparam int PERIOD = 10;

  always #(PERIOD / 2) clk = ~clk;

  // Stimulus and check
  // Bit n of a chain enters at edge n and shows on scan_out after edge n + length - 1. The second half of
  // the run holds pm_iso_en high, which must make no difference while test_mode is high.
  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int checked_with_iso;
  int iso_unknown;
  int failures;
  logic expected;

  // Functional inputs are held low, so only the scan path moves.
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    aclk_en = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $fatal(1, "chain %0d has no flops", chain);
      end
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    cycles = 2 * longest + 200;

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      pm_iso_en = edge_count >= cycles / 2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end

      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < CHAIN_LENGTH[chain] - 1) begin
          continue;
        end
        expected = sent[chain][edge_count - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3) begin
            $display("chain %0d after edge %0d: scan_out %b, expected %b (iso_q %b)", chain, edge_count,
                     scan_out[chain], expected, `ISO_Q);
          end
        end
        else if (chain == 16 && `ISO_Q === 1'b1) begin
          checked_with_iso++;
        end
      end
      if (edge_count >= longest && $isunknown(`ISO_Q)) begin
        iso_unknown++;
      end
    end

    // Summary
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %5d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting    " : "not inverting", checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < longest) begin
        failures++;
      end
    end
    $display("switched chains checked in %0d cycles with the isolation register at 1", checked_with_iso);
    if (checked_with_iso < 100 || iso_unknown > 0) begin
      failures++;
    end
    if (failures > 0) begin
      $error("FAIL scan shift: %0d problems", failures);
    end
    else begin
      $display("PASS scan shift: 18 chains, %0d cycles", cycles);
    end
    $finish;
  end

endmodule
