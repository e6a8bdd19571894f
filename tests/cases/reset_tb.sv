// Outputs after a core and AXI reset, from an unknown start, in four states
module reset_tb;

  `include "dut_ports.svh"
  `include "traffic.svh"

  line_t       line;
  logic [47:0] address;
  logic [31:0] identifier;

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // The core leaves reset in the second cycle after rst_n rises, the AXI side at the aclk edge after.
    repeat (3) @(negedge clk);
    check_unknowns = 1'b1;

    axi_read(12'h000, identifier);
    $display("ID register %h", identifier);

    line = random_line();
    address = line_address(9, 37'h0_1234_5678);
    lookup(address, 1'b0, line, "an empty set");
    fill(address, line);
    lookup(address, 1'b1, line, "the filled line");
    repeat (30) @(negedge clk);
    finish_test("four-state reset");
  end

endmodule
