# Scan chains ordered again once the clock tree stands

# The chains were stitched in vertical slices before the tree existed, so a chain crossed between leaves,
# gate branches and the region's tree every few flops. In scan shift each such hop sees the difference of
# two clock arrivals, with the 5% OCV of all the tree below their common point, and needed hold buffers.
# Here each domain's flops are sorted by their place in the clock tree and cut into chains of equal
# length: a chain finishes one clock net before it takes the next, and the next mostly shares a parent.
# The chains keep their ports, their clamps and their split into always-on and switched. Buffers that fed
# only scan inputs go, and repair_design takes care of the new scan wires.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# Buffers and inverters, which repair may have put on a scan net
proc order_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc order_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# What drives each scan input, back through buffers and inverters: a scan flop or a scan port. Repair may
# have moved a scan input behind a functional inverter of its flop's output, so the walk goes backward only.
proc order_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[order_is_scan_flop $inst]} {
      return $inst
    }
    if {![order_is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set ::order_next [dict create]
foreach inst [$block getInsts] {
  if {![order_is_scan_flop $inst]} {
    continue
  }
  set driver [order_driver [[$inst findITerm SI] getNet]]
  if {$driver eq ""} {
    utl::error FLW 960 "the scan input of [$inst getName] is driven by neither a scan flop nor a scan port"
  }
  if {[dict exists $::order_next $driver]} {
    utl::error FLW 962 "[expr {[string match scan_in* $driver] ? $driver : [$driver getName]}] drives two scan inputs"
  }
  dict set ::order_next $driver $inst
}

# A chain as it stands: its flops in order, the net at the first flop's scan input and the pin on the last
# flop's output net that leads to the chain's port or clamp
proc order_walk {block chain} {
  set port "scan_in\[$chain\]"
  if {![dict exists $::order_next $port]} {
    utl::error FLW 961 "$port drives no scan input"
  }
  set flop [dict get $::order_next $port]
  set source [[$flop findITerm SI] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {$flop ne ""} {
    lappend flops $flop
    if {[llength $flops] > $limit} {
      utl::error FLW 961 "scan chain $chain does not end"
    }
    set flop [expr {[dict exists $::order_next $flop] ? [dict get $::order_next $flop] : ""}]
  }

  # The end: back from the port through buffers and the clamp cell to the last flop's output net. The pin
  # that moves to the new last flop is the one on the first net, from the port, that other loads share:
  # repair may have hung the port's path on a functional inverter of the flop's output, which must stay.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set end $bterm
  set shared 0
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 963 "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[order_is_scan_flop $inst]} {
      break
    }
    if {!([order_is_buffer $inst] || [regexp {^u_clamp[./]} [$inst getName]])} {
      utl::error FLW 964 "scan_out\[$chain\] is driven through [$inst getName]"
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {!$shared} {
      set end $input
      set shared [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2}]
    }
  }
  if {$inst ne [lindex $flops end]} {
    utl::error FLW 965 "scan chain $chain ends on [[lindex $flops end] getName], its port on [$inst getName]"
  }
  return [list $flops $source $end]
}

# A flop's place in the clock tree: the drivers from the root down to its clock net. Sorted by it, the flops
# of one net stand together, and nets that share a parent follow each other.
proc order_tree_key {flop} {
  set net [[$flop findITerm CLK] getNet]
  set path [list [$net getName]]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$inst getName]]
    set net [$input getNet]
  }
  return [join $path /]
}

# Flops of one clock net by nearest neighbour, from a given place
proc order_nearest {flops at_x at_y} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[$flop getLocation]]
  }
  set order {}
  while {[llength $left]} {
    set nearest 0
    set nearest_distance ""
    set position 0
    foreach entry $left {
      lassign $entry flop x y
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $position
        set nearest_distance $distance
      }
      incr position
    }
    lassign [lindex $left $nearest] flop at_x at_y
    set left [lreplace $left $nearest $nearest]
    lappend order $flop
  }
  return $order
}

# The chains as they stand, and their flops by domain
set always_on_count $::env(SCAN_CHAINS_ON)
set switched_count $::env(SCAN_CHAINS_SWITCHED)
set chains [expr {$always_on_count + $switched_count}]
set hops_before 0
set hops_after 0
set removed 0
set groups [dict create on {} switched {}]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [order_walk $block $chain] flops source end
  set sources($chain) $source
  set ends($chain) $end
  dict lappend groups [expr {$chain < $always_on_count ? "on" : "switched"}] {*}$flops
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
}

# New chains: each domain's flops in tree order, cut into chains of equal length
set chain 0
foreach {group count} [list on $always_on_count switched $switched_count] {
  set keyed {}
  foreach flop [dict get $groups $group] {
    lappend keyed [list [order_tree_key $flop] $flop]
  }
  set sorted [lmap entry [lsort -dictionary -index 0 $keyed] {lindex $entry 1}]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $sorted [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # Within a clock net, nearest neighbour from where the chain stands
    set order {}
    set run {}
    lassign [[lindex $members 0] getLocation] at_x at_y
    foreach flop [concat $members [list ""]] {
      if {[llength $run] && ($flop eq "" || [[$flop findITerm CLK] getNet] ne [[[lindex $run 0] findITerm CLK] getNet])} {
        set placed [order_nearest $run $at_x $at_y]
        lappend order {*}$placed
        lassign [[lindex $placed end] getLocation] at_x at_y
        set run {}
      }
      if {$flop ne ""} {
        lappend run $flop
      }
    }
    set order_of($chain) $order
    incr chain
  }
}

# Stitching again
foreach group {on switched} {
  foreach flop [dict get $groups $group] {
    [$flop findITerm SI] disconnect
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous $sources($chain)
  set last_leaf ""
  foreach flop $order_of($chain) {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr hops_after
    }
    set last_leaf $leaf
  }

  # The clamp cells are kept from repair; the chain's end moves on one of them all the same.
  set end $ends($chain)
  set kept ""
  if {[$end getName] ne "scan_out\[$chain\]" && [[$end getInst] isDoNotTouch]} {
    set kept [$end getInst]
    $kept setDoNotTouch 0
  }
  $end disconnect
  $end connect $previous
  if {$kept ne ""} {
    $kept setDoNotTouch 1
  }
  puts "scan_order: chain $chain, [llength $order_of($chain)] flops"
}

# Buffers left without loads
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![order_is_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
      odb::dbNet_destroy $input
    }
    incr removed
    set changed 1
  }
}
puts "scan_order: hops between clock nets $hops_before before, $hops_after after; $removed buffers without loads removed"
