# Scan chains stitched by location after a first placement

# The pins are placed with the floorplan, so the flow skips this step's own placement. A quick one is made
# here to order the flops; the timing-driven placement that follows starts again.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

set switched_flops {}
set always_on_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[in_switched_group [$inst getName]]} {
    lappend switched_flops $entry
  } else {
    lappend always_on_flops $entry
  }
}

# Chains run in vertical slices with equal flop counts, west to east. Within a slice the chain climbs the
# west half and comes down the east half, so both ends stay near the south edge, where the scan ports are.
proc slice_chains {flops count} {
  set chains {}
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $flops $first $last]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# The driver of a scan output, through any buffers. For a switched chain it is the clamp cell, whose
# input took the way group's scan output.
proc output_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The chain's end takes the place of the tie cell that drove the clamp input or the scan port. The tie
# and its net go only when nothing else hangs on them.
proc stitch {block order scan_in_name sink} {
  set previous [[$block findBTerm $scan_in_name] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  set old [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
}

set always_on_count $::env(SCAN_CHAINS_ON)
set switched_count $::env(SCAN_CHAINS_SWITCHED)

set chain 0
foreach order [slice_chains $always_on_flops $always_on_count] {
  stitch $block $order "scan_in\[$chain\]" [$block findBTerm "scan_out\[$chain\]"]
  puts "scan_stitch: chain $chain always-on, [llength $order] flops"
  incr chain
}

foreach order [slice_chains $switched_flops $switched_count] {
  set clamp [output_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$clamp eq "" || ![regexp {^u_clamp[./]} [$clamp getName]]} {
    utl::error FLW 910 "scan_out\[$chain\] is not driven by a clamp cell"
  }
  stitch $block $order "scan_in\[$chain\]" [$clamp findITerm A]
  puts "scan_stitch: chain $chain switched, [llength $order] flops, out through [$clamp getName]"
  incr chain
}

