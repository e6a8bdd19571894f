# Failing setup endpoints at the slow corner, sorted by the class of their worst path

# FLOW_DB is a routed database, FLOW_MODE_SDC the mode's constraints and FLOW_SPEF its parasitics, which are
# extracted and written there first when the file does not exist yet.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]

set spef $::env(FLOW_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Classes
# A path is named by its first and last pins. Ports go by edge, macro pins by their macro (tag or data),
# and registers by the unit whose instance name they start with. A path launched or captured on aclk is an
# AXI path. The first rule that fits wins.
proc unit_of {name} {
  return [lindex [split $name "/."] 0]
}

proc path_class {start end clocks} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  if {"aclk" in $clocks} {
    return "AXI"
  }
  if {$start_port && [regexp {^(fe|fl|dc)_} $start]} {
    return "west inputs"
  }
  if {$start_port} {
    return "other inputs"
  }
  if {$end_port && [string match rn_* $end]} {
    return "queue to the east outputs"
  }
  if {$end_port} {
    return "other outputs"
  }
  if {[string match *u_tag*u_macro/* $start] && [string match *u_data*u_macro/* $end]} {
    return "compare to enable"
  }
  if {[string match *u_data*u_macro/* $start]} {
    return "macro read to the queue"
  }
  if {[string match *u_macro/* $start] || [string match *u_macro/* $end]} {
    return "other macro paths"
  }
  if {[unit_of $start] eq [unit_of $end]} {
    return "inside [unit_of $start]"
  }
  return "reg-to-reg between units"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack]
set classes [dict create]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set clocks [list [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
  set class [path_class $start $end $clocks]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start $end]
  }
  lassign [dict get $classes $class] count worst worst_start worst_end
  dict set classes $class [list [expr {$count + 1}] $worst $worst_start $worst_end]
}

report_units
puts "== classes"
puts [format "%-28s %8s %10s  %s" class endpoints worst "worst path"]
dict for {class entry} $classes {
  lassign $entry count worst worst_start worst_end
  puts [format "%-28s %8d %10.1f  %s -> %s" $class $count $worst $worst_start $worst_end]
}
puts [format "%-28s %8d" total [llength $ends]]
report_tns
report_wns

# Compare to enable
# Registered tag read data to the data macros' enables, which must fit in one cycle, for each way group
puts "== compare to enable"
foreach group {u_wg_lo u_wg_hi} {
  set tag [get_cells -filter "ref_name == fakeram7_64x256" $group/u_tag*]
  set data [get_cells -filter "ref_name == fakeram7_64x256" $group/u_data*]
  report_checks -path_delay max -from $tag -to [get_pins -of_objects $data -filter "name == ce_in"] -digits 1
}
