# Power of a routed database at TT with the activity of a sign-off workload run

# FLOW_DB is the database, CORNER_LIBS the TT libraries, FLOW_MODE_SDC the mode's constraints, FLOW_RCX the
# extraction rules and POWER_ACTIVITY sign-off's activity script. Pins are matched by name, so two
# databases of the same netlist before and after sizing get the same activity, and the difference is what
# sizing bought.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] via_rc.tcl]
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(POWER_SPEF)
read_spef $::env(POWER_SPEF)

# The activity script sets ::so::activity(NAME) to a transition density per second and a duty, by the
# pin's full name with / written as a dot.
set_cmd_units -time ns
namespace eval ::so {}
set lines {}
set file [open $::env(POWER_ACTIVITY)]
foreach line [split [read $file] "\n"] {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "report_stage_power: $annotated pins and ports annotated of [array size ::so::activity] in the workload"
report_power -digits 4
