# Scan shift clock

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Shift runs at 100 MHz on the core clock pin. With test_mode high both clock gates are open, so aclk and the
# switched group's clock are this clock behind their gates and need no clock of their own.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
