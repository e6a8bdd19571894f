# Clock wire estimate and SRAM clock pins before the tree

# The platform estimates clock wires at 51 ohm/um, more than twice what the tree's layers have. The tree is
# built for M5's values, the middle of the M4 to M7 clock layers.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well ahead of their registers and
# costs hold buffers at every SRAM input. Their clock pins are taken off here, and cts_finish.tcl hangs each
# on its register tree, beside the nearest leaf, once the tree stands.
set block [ord::get_db_block]
set ::sram_clock_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_roots [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_prepare: [llength $::sram_clock_roots] SRAM clock pins taken off the tree"

# Clock gates at their registers
# Each clock gate moves to the middle of its registers, so that its branch, which the rest of the tree is
# balanced to, is no deeper than it must be. The VDD_SW gate is an always-on cell and stays out of the
# fence, on the fence edge nearest that middle; a gate of the domain's own (in its group) stays inside.
# Where the flow settings list sizes (CTS_GATE_SIZES: pairs of a register count and a gate cell), each gate
# first takes the smallest size listed for as many registers as it drives.
set db [ord::get_db]
set gate_sizes [expr {[info exists ::env(CTS_GATE_SIZES)] ? $::env(CTS_GATE_SIZES) : {}}]
set dbu [$block getDbUnitsPerMicron]
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  foreach {most gate_master} $gate_sizes {
    if {$count <= $most} {
      if {[[$inst getMaster] getName] ne $gate_master} {
        $inst swapMaster [$db findMaster $gate_master]
      }
      break
    }
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  set fenced [expr {[$inst getGroup] ne "NULL"}]
  if {!$fenced && $x > [$region_box xMin] && $x < [$region_box xMax] && $y > [$region_box yMin] && $y < [$region_box yMax]} {
    set to_east [expr {[$region_box xMax] - $x}]
    set to_north [expr {[$region_box yMax] - $y}]
    if {$to_north <= $to_east} {
      set y [expr {[$region_box yMax] + $row_height}]
    } else {
      set x [expr {[$region_box xMax] + 2 * $row_height}]
    }
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "cts_prepare: %s (%s) moved from %.1f %.1f to %.1f %.1f, the middle of %d registers" [$inst getName] \
    [[$inst getMaster] getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}
detailed_placement
