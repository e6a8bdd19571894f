// Power-down of ways 4-7 on the layout netlist, with the switched domain unknown while it is off
module power_down_tb;

  `include "dut_ports.svh"
  `include "traffic.svh"
  `include "domain_forces.svh"

  localparam int SETS [2] = '{5, 42};
  localparam int SPARE_SET = 20;

  line_t       lines [2][8];
  logic [36:0] tags [2][8];
  line_t       spare [2];
  logic [36:0] spare_tags [2];

  task automatic wait_for(ref logic signal, input logic value, input int limit, input string name);
    for (int cycle = 0; cycle < limit && signal !== value; cycle++) begin
      @(negedge clk);
    end
    if (signal !== value) begin
      report_error($sformatf("%s did not become %b within %0d cycles", name, value, limit));
    end
  endtask

  task automatic look_up_all(bit lower_hit, bit upper_hit, string phase);
    for (int group = 0; group < 2; group++) begin
      for (int way = 0; way < 8; way++) begin
        lookup(line_address(SETS[group], tags[group][way]), way < 4 ? lower_hit : upper_hit, lines[group][way],
               $sformatf("set %0d way %0d %s", SETS[group], way, phase));
      end
    end
  endtask

  initial begin
    for (int group = 0; group < 2; group++) begin
      for (int way = 0; way < 8; way++) begin
        lines[group][way] = random_line();
        tags[group][way] = {$urandom(), 5'(way)};
      end
    end
    for (int index = 0; index < 2; index++) begin
      spare[index] = random_line();
      spare_tags[index] = {$urandom(), 5'(index + 16)};
    end

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (3) @(negedge clk);
    check_unknowns = 1'b1;

    // Eight fills of an empty set take ways 0 to 7 in order.
    for (int group = 0; group < 2; group++) begin
      for (int way = 0; way < 8; way++) begin
        fill(line_address(SETS[group], tags[group][way]), lines[group][way]);
      end
    end
    look_up_all(1'b1, 1'b1, "before power-down");

    // Power-down
    @(negedge clk);
    pm_sw_off_req = 1'b1;
`ifdef SKIP_UPPER_CLEAR
    hold_upper_valid();
`endif
    wait_for(pm_sw_off_ack, 1'b1, 40, "pm_sw_off_ack");
    pm_iso_en = 1'b1;
    repeat (3) @(negedge clk);
    force_domain();
    clear_domain_macros();
    scan_mask = 18'h3_0000;
    #1;
    if (!$isunknown(`DOMAIN_PROBE)) begin
      report_error("the forces did not reach the clamp inputs");
    end
    $display("domain off at %0t: %0d cells, %0d nets forced unknown", $time, DOMAIN_CELLS, DOMAIN_NETS);

    // Ways 0-3 serve while the domain is off, and fills use them alone.
    look_up_all(1'b1, 1'b0, "while off");
    for (int index = 0; index < 2; index++) begin
      fill(line_address(SPARE_SET, spare_tags[index]), spare[index]);
      lookup(line_address(SPARE_SET, spare_tags[index]), 1'b1, spare[index], "a line filled while off");
    end
    repeat (20) @(negedge clk);

    // Restore
    release_domain();
    clear_domain_macros();
    scan_mask = '0;
    pm_sw_off_req = 1'b0;
    wait_for(pm_sw_off_ack, 1'b0, 20, "the fall of pm_sw_off_ack");
    pm_iso_en = 1'b0;
    repeat (3) @(negedge clk);
`ifdef SKIP_UPPER_CLEAR
    release_upper_valid();
`endif

    // Lines of ways 4-7 were lost. Refilled, they take ways 4-7 again, the only invalid ways of their sets.
    look_up_all(1'b1, 1'b0, "after restore");
    for (int group = 0; group < 2; group++) begin
      for (int way = 4; way < 8; way++) begin
        fill(line_address(SETS[group], tags[group][way]), lines[group][way]);
      end
    end
    look_up_all(1'b1, 1'b1, "after refill");
    for (int index = 0; index < 2; index++) begin
      lookup(line_address(SPARE_SET, spare_tags[index]), 1'b1, spare[index], "a line filled while off");
    end

    finish_test("power-down");
  end

endmodule
