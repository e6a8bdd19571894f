# Clock skew and slack by class of path that crosses a clock gate, at one corner

# FLOW_DB is the database, FLOW_MODE_SDC the mode's constraints, CORNER_LIBS one corner's libraries and
# FLOW_SPEF its parasitics (without it, wires are estimated from the placement). The register names of
# releases 2.1 (enable muxes) and 2.2 (clock gates) are both matched, so the same report serves as before
# and after.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell ref_name] eq "fakeram7_64x256" || [get_property [get_property $cell liberty_cell] is_sequential]} {
        lappend cells $cell
      }
    }
  }
  if {![llength $cells]} {
    error "report_crossings: no registers match $patterns"
  }
  return $cells
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach name {CLK clk} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Latency at the clock pins: earliest, mean and latest rising arrival
proc latency {cells} {
  set values {}
  foreach pin [clock_pins $cells] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "report_crossings: no clock arrival at [llength $cells] registers"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values]]
}

set entries {u_queue.bank_entry* u_queue.g_bank*entry*}
set edge {u_queue.edge_uops*}
set output {u_queue.rn_uop\[* u_queue.rn_uop_reg*}
set staging {u_wg_lo/tag_wdata_q* u_wg_lo/data_wdata_q* u_wg_lo/g_tag_stage*stage\[* u_wg_lo/g_data_stage*stage\[*
  u_wg_hi/tag_wdata_q* u_wg_hi/data_wdata_q* u_wg_hi/g_tag_stage*stage\[* u_wg_hi/g_data_stage*stage\[*}
set tag_macros {u_wg_lo/u_tag.u_macro u_wg_hi/u_tag.u_macro}
set data_macros {u_wg_lo/u_data_w* u_wg_hi/u_data_w*}
set macros [concat $tag_macros $data_macros]

puts "== latency"
foreach {label patterns} [list "edge_uops" $edge "queue entries" $entries "rn_uop" $output \
    "write staging" $staging "tag macros" $tag_macros "data macros" $data_macros] {
  lassign [latency [registers $patterns]] early mean late count
  puts [format "%-16s %6d pins  earliest %7.1f  mean %7.1f  latest %7.1f ps" $label $count $early $mean $late]
}

puts "== crossings"
foreach {label from to delay} [list \
    "edge_uops to entries" $edge $entries min \
    "edge_uops to entries" $edge $entries max \
    "entries to rn_uop" $entries $output max \
    "entries to rn_uop" $entries $output min \
    "staging to macros" $staging $macros min \
    "staging to macros" $staging $macros max \
    "compare to enable" $tag_macros $data_macros max] {
  set path [find_timing_paths -from [registers $from] -to [registers $to] -path_delay $delay]
  if {![llength $path]} {
    error "report_crossings: no $delay path for $label"
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property [lindex [clock_pins [get_cells -of_objects $start]] 0] arrival_max_rise]
  set end_pin [get_property $path endpoint_clock_pin]
  set end_clock [expr {[llength $end_pin] ? [get_property $end_pin arrival_max_rise] : "NA"}]
  puts [format "%-22s %-5s slack %7.1f ps  launch clock %7.1f  capture clock %7s  from %s to %s" $label $kind \
    [get_property $path slack] $start_clock $end_clock [get_full_name $start] [get_full_name $end]]
}
