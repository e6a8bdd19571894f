# Timing model of the routed block in one mode at one corner
# The library is named by mode and corner as the file is, so that every model loaded at once keeps its own.

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -corner $corner -library_name larkana_uoc_${mode}_$corner -cell_name larkana_uoc $::env(HANDOFF_LIB)
