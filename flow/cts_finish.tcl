# SRAM clock pins onto the register tree, timing repair, then the switched domain's new cells into its fence

set here [file dirname [info script]]
set block [ord::get_db_block]

# Leaves of a register tree
# A leaf is a net of the tree that reaches a register's clock pin. The walk goes through the tree's
# buffers and inverters only, so the clk tree never hands out a leaf behind the VDD_SW clock gate.
# Where the flow settings ask for it (CTS_GATE_LEAVES), a net that reaches a clock gate's clock pin is a
# leaf too, since a gated branch takes off there, and a macro's pin never makes one.
set ::gate_leaves [expr {[info exists ::env(CTS_GATE_LEAVES)] && $::env(CTS_GATE_LEAVES)}]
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
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && $net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend leaves [list $net {*}[[$driver getInst] getLocation]]
        }
      }
    }
  }
  return [lsort -unique -index 0 $leaves]
}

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
  foreach leaf [tree_leaves [$block findNet $root_name]] {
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

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "${macro_name}_clkbuf"]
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
