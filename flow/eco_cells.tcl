# Helpers for the routed ECO stages of 2.1: finding nets, placing new cells into fill, and routing them
# (flow/eco1.tcl keeps its own copies, since it must stay as released)

proc eco_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest copy of a register's output
# The search starts at QN and follows buffers and inverters. It returns the net nearest to (x, y) that
# carries QN (inverted 1) or its complement, the register's value (inverted 0).
proc eco_copy_near {block register inverted x y} {
  set queue [list [list [[$register findITerm QN] getNet] 1]]
  set seen {}
  set best ""
  set best_distance -1
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net net_inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [eco_center $inst] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$net_inverted == $inverted && ($best_distance < 0 || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $net_inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$net_inverted}]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "eco: no copy of [$register getName] with inversion $inverted"
  }
  return $best
}

# Loads of a net that serve only the scan chains: scan inputs, scan outputs, and buffers or inverters that
# lead to nothing else
proc eco_scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^SDF} $master]} {
    return [expr {$pin eq "SI"}]
  }
  if {![regexp {^(BUF|HB|INV)} $master]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach other [$net getITerms] {
    if {$other eq [$inst findITerm Y]} {
      continue
    }
    incr loads
    if {![eco_scan_only $other]} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    incr loads
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

# Placement into fill
# Every cell already placed is locked, the fillers come out, and the detailed placer moves only the new
# cells, from their targets to the nearest free sites. The old cells then get their own status back.
proc eco_legalize {block new_cells max_displacement} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
      continue
    }
    lappend kept [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement $max_displacement
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
}

# Cells on the wrong side of the switched domain's fence: inside it and not in its group, or the reverse
proc eco_fence_check {block cells} {
  set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
  set misplaced 0
  foreach inst $cells {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] && \
      [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
    if {$inside != ([$inst getGroup] ne "NULL")} {
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) is on the wrong side of the fence"
      incr misplaced
    }
  }
  if {$misplaced > 0} {
    utl::error FLW 963 "$misplaced new cells stand on the wrong side of the PD_SW fence"
  }
}

# Each touched net loses its wires and is routed whole, so that no stub to a moved pin is left.
proc eco_unroute {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Scan chain of a flop: the scan input port reached backwards from its SI through buffers, inverters and
# the flops before it
proc eco_chain_of {inst} {
  set seen 0
  while {$seen < 200000} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [[lindex $bterms 0] getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {[regexp {^SDF} [[$driver getMaster] getName]]} {
        set inst $driver
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
          set net [$iterm getNet]
        }
      }
    }
    incr seen
  }
  return ""
}
