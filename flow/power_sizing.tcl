# Power sizing of the routed and repaired design: cells on paths with setup slack to spare get smaller

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join $here via_rc.tcl]

# Before
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_size_before.spef
read_spef $::env(RESULTS_DIR)/6_0_size_before.spef
report_worst_slack -max
report_worst_slack -min

# Sizing
# Paths keep POWER_SETUP_MARGIN of setup slack, which is what 2.1 signed off with at the slow corner, so
# the worst setup of the block does not move. Clock tree cells, clock gates, clamps and the scan chains'
# order stay as they are: the tree's cells and the clamps are dont-touch, and sizing never reorders.
set clock_cells 0
set kept_clock {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {[string match ICG* $master] || ($output ne "" && [$output getSigType] eq "CLOCK")} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_clock $inst
      incr clock_cells
    }
  }
}
puts "power_sizing: $clock_cells clock tree cells and clock gates kept from sizing"

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
source [file join $here domain_cells.tcl]
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_size_drc.rpt -verbose 1
foreach inst $kept_clock {
  $inst setDoNotTouch 0
}

# After
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_size_after.spef
read_spef $::env(RESULTS_DIR)/6_0_size_after.spef
report_worst_slack -max
report_worst_slack -min

# Fill
filler_placement $::env(FILL_CELLS)
source [file join $here fill_domain.tcl]
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_0_size.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_size.sdc
