# SRAM clock pins onto the register tree, timing repair, then the switched domain's new cells into its fence

set here [file dirname [info script]]
set block [ord::get_db_block]

# Leaves of a register tree
# A leaf is a net of the tree that reaches a register's clock pin. The walk goes through the tree's
# buffers and inverters only, so the clk tree never hands out a leaf behind the VDD_SW clock gate.
# Where the flow settings ask for it (CTS_GATE_LEAVES), a net that reaches a clock gate's clock pin is a
# leaf too, since a gated branch takes off there, and a macro's pin never makes one.
set ::gate_leaves [expr {[info exists ::env(CTS_GATE_LEAVES)] && $::env(CTS_GATE_LEAVES)}]
# Where the flow settings ask for it (CTS_GATE_REHANG), late gated branches move up the tree before the
# SRAMs are hung, and the SRAMs behind a clock gate hang on gated leaves with a short stub (see below).
# Without it the step is that of the releases before 2.2, whose walk also takes an SRAM's own net, once
# hung, as a register leaf.
set ::gate_rehang [expr {[info exists ::env(CTS_GATE_REHANG)] && $::env(CTS_GATE_REHANG)}]
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$::gate_leaves && $net ne $root && ![$master isBlock] && [$master isSequential]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend leaves [list $net {*}[[$driver getInst] getLocation]]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && $net ne $root
                && !($::gate_rehang && [$master isBlock])} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend leaves [list $net {*}[[$driver getInst] getLocation]]
        }
      }
    }
  }
  return [lsort -unique -index 0 $leaves]
}

# Late gated branches one level up (CTS_GATE_REHANG)
# The tree builder balances each clock gate's branch coarsely, and moving the switched domain's tree
# buffers into its fence (domain_cells.tcl) slows that branch further: on 2.2's first layouts the region's
# staging registers were clocked 30 to 50 ps after the free-running registers. Once the buffers stand in
# the fence, each gate whose registers' mean arrival is later than that of its clock's free-running
# registers moves its clock pin to the net above its tree buffer, where that wins more than it overshoots:
# the move is made when the lateness exceeds half of what one level takes. Arrivals are the timer's on
# wires estimated from the placement. A gate's registers are those that it reaches through buffers alone;
# the free-running registers of a clock are those that its root net reaches through buffers alone.
proc rehang_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc rehang_register_mean {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set value [rehang_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$value ne ""} {
          set sum [expr {$sum + $value}]
          incr count
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The root of a gate's clock: up through tree buffers and clock gates to a net that no cell drives
proc rehang_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^BUF} $name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

if {$::gate_rehang} {
  source [file join $here domain_cells.tcl]
  detailed_placement
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set targets [dict create]
    set moves {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set gated [[$inst findITerm GCLK] getNet]
      set net [$clock_pin getNet]
      if {$gated eq "NULL" || $net eq "NULL"} {
        continue
      }
      set root [rehang_root $net]
      if {![dict exists $targets [$root getName]]} {
        dict set targets [$root getName] [rehang_register_mean $root]
      }
      set target [dict get $targets [$root getName]]
      set mean [rehang_register_mean $gated]
      set driver [$net getFirstOutput]
      if {$target eq "" || $mean eq "" || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set late [expr {$mean - $target}]
      set above [[[$driver getInst] findITerm A] getNet]
      set at_gate [rehang_arrival "[$inst getName]/CLK"]
      set at_above [rehang_arrival "[[$driver getInst] getName]/A"]
      if {$at_gate eq "" || $at_above eq ""} {
        continue
      }
      set level [expr {$at_gate - $at_above}]
      if {$late > $level / 2.0} {
        lappend moves [list $inst $clock_pin $above $late $level]
      }
    }
    puts "cts_finish: round $round of the gated branches, [llength $moves] gates one level up"
    if {![llength $moves]} {
      break
    }
    foreach move $moves {
      lassign $move inst clock_pin above late level
      $clock_pin disconnect
      $clock_pin connect $above
      puts [format "cts_finish:   %s onto %s, %.1f ps late, one level %.1f ps" [$inst getName] [$above getName] \
        $late $level]
    }
  }
}

set ::macro_lead [expr {[info exists ::env(CTS_MACRO_LEAD)] ? $::env(CTS_MACRO_LEAD) : 0}]

# Mean clock arrival of the flops that drive an SRAM's inputs, back through buffers and inverters
proc lead_writers {macro} {
  set sum 0.0
  set count 0
  set seen [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[[$inst getMaster] isSequential] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set value [rehang_arrival "[$inst getName]/CLK"]
        if {$value ne ""} {
          set sum [expr {$sum + $value}]
          incr count
        }
      }
      break
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Mean clock arrival at the registers and clock gates on a leaf
proc lead_leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set value [rehang_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Clock arrival on a tree net, at the first buffer that it drives
proc lead_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [rehang_arrival "[[$iterm getInst] getName]/A"]
    }
  }
  return ""
}
set ::lead_taps [dict create]

# Each SRAM gets a buffer of its own beside its clock pin, driven from the net above the nearest leaf, so
# that it sits at the registers' level of the tree. Hung on the leaf itself, its 25 fF pin slowed that
# leaf and clocked the SRAM some 60 ps after the registers that write it, at the cost of hold buffers.
set dbu [$block getDbUnitsPerMicron]
set hung 0
foreach entry $::sram_clock_roots {
  lassign $entry macro_name root_name
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  set leaves [tree_leaves [$block findNet $root_name]]
  # With CTS_GATE_REHANG, an SRAM behind a clock gate takes a gated leaf where there is one: the registers
  # beside it that take the gate's clock directly lie deeper in the tree than the gated staging that
  # writes it.
  set root_driver [[$block findNet $root_name] getFirstOutput]
  if {$::gate_rehang && $root_driver ne "NULL" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]} {
    set gated_leaves {}
    foreach leaf $leaves {
      foreach iterm [[lindex $leaf 0] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gated_leaves $leaf
          break
        }
      }
    }
    if {[llength $gated_leaves]} {
      set leaves $gated_leaves
    }
  }
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "no register leaf under $root_name for $macro_name"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  # With CTS_GATE_REHANG, an SRAM at a gated leaf hangs on that leaf, with its buffer beside the leaf's
  # driver. Hung on the net above with a buffer at the SRAM, four SRAMs of the region loaded the top net
  # of the region's tree with their wires and clocked its staging 10 to 20 ps later.
  set at_driver 0
  if {$::gate_rehang} {
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set parent $best
        set at_driver 1
        break
      }
    }
  }

  # Lead (CTS_MACRO_LEAD, ps)
  # The SRAM's tap climbs the register tree until its clock is predicted to come that far ahead of the
  # flops that write it, so that its inputs' 50 ps of hold need less added delay. The prediction is the
  # arrival at the tap's loads plus the delay of the last level above the nearest leaf. No two SRAMs take
  # the same tap where another net of that level is free. The climb stops at the SRAM's own root net.
  set buffer_master [$leaf_driver getMaster]
  if {$::macro_lead > 0} {
    set root_net [$block findNet $root_name]
    set writers [lead_writers $macro]
    set leaf_mean [lead_leaf_arrival $best]
    set at_leaf_driver [rehang_arrival "[$leaf_driver getName]/A"]
    set tap $parent
    set lead ""
    if {$writers ne "" && $leaf_mean ne "" && $at_leaf_driver ne ""} {
      set last_level [expr {$leaf_mean - $at_leaf_driver}]
      while {1} {
        set at_tap [lead_net_arrival $tap]
        if {$at_tap ne ""} {
          set lead [expr {$writers - $at_tap - $last_level}]
          if {$lead >= $::macro_lead} {
            break
          }
        }
        set driver [$tap getFirstOutput]
        if {$tap eq $root_net || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set tap [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$lead ne ""} {
      puts [format "cts_finish: %s predicted %.1f ps ahead of its writers at %s" $macro_name $lead [$tap getName]]
    }
    set tap_driver [$tap getFirstOutput]
    if {[dict exists $::lead_taps [$tap getName]] && $tap_driver ne "NULL"
        && [regexp {^BUF} [[[$tap_driver getInst] getMaster] getName]]} {
      set free ""
      set free_distance 0
      foreach iterm [[[[$tap_driver getInst] findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
            || [string match *_clkbuf [$inst getName]]} {
          continue
        }
        set sibling [[$inst findITerm Y] getNet]
        if {$sibling eq "NULL" || [dict exists $::lead_taps [$sibling getName]]} {
          continue
        }
        # A free net of the level serves only with the lead that the tap was chosen for: a leaf among the
        # siblings would clock the SRAM later than its writers.
        set at_sibling [lead_net_arrival $sibling]
        if {$lead eq "" || $at_sibling eq "" || $writers - $at_sibling - $last_level < $::macro_lead} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$free eq "" || $distance < $free_distance} {
          set free $sibling
          set free_distance $distance
        }
      }
      if {$free ne ""} {
        set tap $free
      }
    }
    dict set ::lead_taps [$tap getName] $macro_name
    set parent $tap

    # The buffer stands beside the SRAM's pin, as without a lead. Beside the tap's load nearest the SRAM,
    # its own wire reached 90 ps at the fast corner.
    set at_driver 0
  }

  set buffer [odb::dbInst_create $block $buffer_master "${macro_name}_clkbuf"]
  set net [odb::dbNet_create $block "${macro_name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  if {$at_driver} {
    lassign [$leaf_driver getLocation] x pin_y
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  if {[$macro getGroup] ne "NULL"} {
    [$macro getGroup] addInst $buffer
  }
  puts [format "cts_finish: %s clocked from %s, beside leaf %s" $macro_name [$parent getName] [$best getName]]
  incr hung
}
puts "cts_finish: $hung SRAM clock pins hung on the register tree"
global_connect

# The tree step legalizes its new cells before any hook runs, so buffers that serve only VDD_SW cells
# stand outside the fence as always-on cells. They join the domain here and are legalized again.
source [file join $here domain_cells.tcl]
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which the constraints can name only
# once the tree is built. The SDC is therefore read again here and the tree step's own repair is run after
# it. The flow has dropped the SDC's path by this step, so it comes from FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Scan chains by tree position (SCAN_ORDER_BY_TREE), ahead of the hold repair that their hops would need
if {[info exists ::env(SCAN_ORDER_BY_TREE)] && $::env(SCAN_ORDER_BY_TREE)} {
  source [file join $here scan_order.tcl]
  estimate_parasitics -placement
  repair_design_helper
  source [file join $here domain_cells.tcl]
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1
repair_timing_helper

# Repair buffers on the domain's nets
source [file join $here domain_cells.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns
report_wns
report_worst_slack -min
