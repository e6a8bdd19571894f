# Core and AXI clocks

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock gate output
set aclk_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_aclk_gate*]
set aclk_pin [get_pins -of_objects $aclk_gate -filter "direction == output"]

# aclk is made by the AXI clock gate, which passes every second rising edge of clk (aclk_en is high in the core
# cycle before it), so the clock is declared on the gate's output pin as a divide-by-two of clk.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $aclk_pin

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
