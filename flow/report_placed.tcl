# Timing of a saved stage at the slow corner in the functional mode

# After the clock tree the constraints propagate the clocks and count port budgets from the tree.
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_units
puts "== summary"
report_wns
report_tns
report_worst_slack -min
report_design_area

puts "== worst setup paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

puts "== from pm_iso_en"
report_checks -path_delay max -from [get_ports pm_iso_en] -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDFH*" *iso*] -filter "direction == output"] -digits 1

puts "== from the tag macros to the staging flops"
foreach group {u_wg_lo u_wg_hi} {
  set tag [get_cells -filter "ref_name == fakeram7_64x256" $group/u_tag*]
  report_checks -path_delay max -from $tag -to [get_cells -filter "ref_name =~ SDFH*" $group/*] -digits 1
  report_checks -path_delay max -from $tag -to [get_cells -filter "ref_name == fakeram7_64x256" $group/u_data*] -digits 1
}

puts "== from clk registers to the AXI outputs"
report_checks -path_delay max -from [get_clocks clk] -to [get_ports -filter "direction == output" s_axi_*] -digits 1
report_checks -path_delay max -to [get_ports -filter "direction == output" s_axi_*] -digits 1

puts "== hold"
report_checks -path_delay min -group_path_count 5 -format end
