# Hold buffers by the endpoint that they serve, and the hold slack of every endpoint, at one corner

# FLOW_DB is the database, FLOW_MODE_SDC the constraints, CORNER_LIBS one corner's libraries and FLOW_SPEF
# its parasitics; without it, FLOW_RCX names the rules to extract a routed database with, or else wires
# are estimated from the placement. HOLD_OUT is the prefix of the
# tables that this writes: .endpoints.tsv (every endpoint's hold slack) and, where the database holds hold
# buffers, .buffers.tsv (each with its class) and .chains.tsv (each endpoint behind hold buffers, with the
# delay that they add). flow/hold_repair.py joins the tables of several databases and corners.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} elseif {[info exists ::env(FLOW_RCX)] && $::env(FLOW_RCX) ne ""} {
  # A routed database without its parasitics: extracted here with the flow's rules
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $::env(HOLD_OUT).spef
  read_spef $::env(HOLD_OUT).spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set out $::env(HOLD_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_value {name property} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    return ""
  }
  set value [get_property $pin $property]
  if {$value eq "" || [string match *INF $value]} {
    return ""
  }
  return $value
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Kind of a load pin
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {_in(\[[0-9]+\])?$} $pin {} pin
    return "sram_$pin"
  }
  if {[string match ICG* [$master getName]]} {
    return gate_enable
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return scan
    }
    return register
  }
  return logic
}

# Clock leaf of a register and the gate (or root net) of its branch
proc clock_leaf {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return [list "" ""]
  }
  set leaf [$pin getNet]
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$leaf getName] [$net getName]]
    }
    set source [$driver getInst]
    set name [[$source getMaster] getName]
    if {[string match ICG* $name]} {
      return [list [$leaf getName] [$source getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return [list [$leaf getName] [$net getName]]
    }
    set net [[$source findITerm A] getNet]
  }
}

# Driver behind a pin, through buffers: the pin's kind and its instance (or port name)
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      if {[[$inst getMaster] isBlock]} {
        return [list sram $inst]
      }
      if {[[$inst getMaster] isSequential]} {
        return [list register $inst]
      }
      return [list logic $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Endpoints and their hold slack
set endpoints [open $out.endpoints.tsv w]
puts $endpoints "endpoint\tkind\tslack_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isBlock] || [$master isSequential])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK clk GCLK}} {
      continue
    }
    set name [iterm_name $iterm]
    puts $endpoints "$name\t[sink_kind $iterm]\t[pin_value $name slack_min]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    puts $endpoints "[$bterm getName]\tport\t[pin_value [$bterm getName] slack_min]"
  }
}
close $endpoints

# Hold buffers by class
# A buffer's class comes from the loads that it reaches through buffers, in the order SRAM input, clock
# gate enable, port, scan hop, register, other logic, and from the driver behind it: a scan hop is within a
# leaf (both flops on one clock net), within a branch (one gate, or both free-running) or between branches.
set priority {sram_wd sram_addr sram_we sram_ce gate_enable port scan register logic}
set buffers [open $out.buffers.tsv w]
puts $buffers "buffer\tmaster\tarea_um2\tclass\tdriver\tloads"
set count 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr count
  set kinds {}
  set loads 0
  set sink_flop ""
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend kinds port
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
        continue
      }
      set kind [sink_kind $iterm]
      lappend kinds $kind
      incr loads
      if {$kind eq "scan" && $sink_flop eq ""} {
        set sink_flop [$iterm getInst]
      }
    }
  }
  lassign [driver_of [[$inst findITerm A] getNet]] driver_kind driver
  set class logic
  foreach kind $priority {
    if {$kind in $kinds} {
      set class $kind
      break
    }
  }
  if {$driver_kind eq "port" && $class in {register logic scan}} {
    set class port
  }
  if {$class eq "scan"} {
    if {$driver_kind ne "register"} {
      set class scan_other
    } else {
      lassign [clock_leaf $driver] launch_leaf launch_branch
      lassign [clock_leaf $sink_flop] capture_leaf capture_branch
      if {$launch_leaf eq $capture_leaf} {
        set class scan_leaf
      } elseif {$launch_branch eq $capture_branch} {
        set class scan_branch
      } else {
        set class scan_between
      }
    }
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set driver_name $driver
  if {$driver_kind ne "port" && $driver ne ""} {
    set driver_name [$driver getName]
  }
  puts $buffers [format "%s\t%s\t%.5f\t%s\t%s:%s\t%d" [$inst getName] [$master getName] $area $class $driver_kind \
    $driver_name $loads]
}
close $buffers
puts "report_hold_repair: $count hold buffers"

# Endpoints behind hold buffers
# The buffers' delay at an endpoint is its earliest arrival less that at the input of the first hold buffer
# on the way back through buffers, on the same edge. The slack without them is the slack less that delay,
# on the same wires: the driver's lighter load and shorter wire are not counted.
set chains [open $out.chains.tsv w]
puts $chains "endpoint\tbuffers\tdelay_ps\tslack_ps\tslack_without_ps\tnames"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isBlock] || [$master isSequential])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set first ""
    set held 0
    set names {}
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      if {[is_hold_buffer [$driver getInst]]} {
        set first "[[$driver getInst] getName]/A"
        lappend names [[$driver getInst] getName]
        incr held
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$held} {
      continue
    }
    set name [iterm_name $iterm]
    set delay ""
    foreach edge {rise fall} {
      set at_end [pin_value $name arrival_min_$edge]
      set at_first [pin_value $first arrival_min_$edge]
      if {$at_end ne "" && $at_first ne ""} {
        set value [expr {$at_end - $at_first}]
        if {$delay eq "" || $value < $delay} {
          set delay $value
        }
      }
    }
    set slack [pin_value $name slack_min]
    set without ""
    if {$slack ne "" && $delay ne ""} {
      set without [format %.2f [expr {$slack - $delay}]]
      set delay [format %.2f $delay]
    }
    puts $chains "$name\t$held\t$delay\t$slack\t$without\t[join $names ,]"
  }
}
close $chains
