# Timing of a routed stage at the slow and fast corners, from extracted parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]

# One extraction serves both corners. It is read back for each, since a single read annotates one corner only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(FLOW_SPEF)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_units
puts "== summary"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay:"
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end
  }
}
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "== worst setup paths, slow"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

puts "== worst hold paths, fast"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
