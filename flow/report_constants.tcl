# Nets that some mode holds constant: buffer trees, worst slew and capacitance at the slow corner

# Every point that a mode's constraints set by case analysis is listed here, with the buffers and inverters
# behind it. The modes' timing sees no transition on such a net, so only this report and the electrical
# limits show whether repair gave it a tree.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)] && [file exists $::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "extracted ([file tail $::env(FLOW_SPEF)])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constant points of the modes
set sources {}
foreach port {test_mode scan_en pm_iso_en pm_sw_off_req} {
  lappend sources [list $port [[$block findBTerm $port] getNet]]
}
foreach inst [$block getInsts] {
  if {[regexp {iso_q} [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sources [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]]
      }
    }
  }
}

# Walk through buffers and inverters from each point
proc tree_of {root} {
  set nets [list $root]
  set buffers {}
  set sinks 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  return [list $nets $buffers $sinks]
}

puts "report_constants: parasitics from the $parasitics"
puts [format "%-28s %6s %8s %8s %6s %10s %-44s %9s %-24s" \
  point sinks buffers area_um2 nets slew_ps "worst slew pin" cap_ff "worst cap net"]
set worst_nets {}
foreach source $sources {
  lassign $source name root
  lassign [tree_of $root] nets buffers sinks
  set area 0.0
  foreach inst $buffers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set worst_slew 0.0
  set worst_pin ""
  set worst_slew_net ""
  set worst_cap 0.0
  set worst_net ""
  foreach net $nets {
    set sta_net [get_nets [$net getName]]
    set cap [get_property $sta_net capacitance]
    if {$cap > $worst_cap} {
      set worst_cap $cap
      set worst_net [$net getName]
    }
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
        set worst_slew_net [$net getName]
      }
    }
  }
  puts [format "%-28s %6d %8d %8.1f %6d %10.1f %-44s %9.1f %-24s" \
    $name $sinks [llength $buffers] $area [llength $nets] $worst_slew $worst_pin $worst_cap $worst_net]
  lappend worst_nets $worst_slew_net $worst_net
}

# Limits at the worst pins
puts "== limits"
foreach net [lsort -unique $worst_nets] {
  if {$net ne ""} {
    report_check_types -max_slew -max_capacitance -verbose -net $net
  }
}
