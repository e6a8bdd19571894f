# ECO 1 on the released layout: no occupancy move after an upper install that meets isolation

# The patch (eco/eco1_fix.patch) gates the D inputs of u_alloc.add_q and u_alloc.take_q with
# ~(iso_q & fill_victim[2]). Each register gets one OA21 cell, D = (~iso_q | ~fill_victim[2]) & D_old,
# whose inputs are taken from the nearest copies of ~iso_q and ~fill_victim[2] already in the layout.
# Every cell of the release keeps its place. The new cells go into runs of filler and decap cells beside
# their registers, the rest of those runs is filled again, and only the touched nets are routed anew.

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source [file join $here via_rc.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster OA21x2_ASAP7_75t_R]
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set search_step 5000

proc instance_at {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "eco1: no instance $name in the start database"
  }
  return $inst
}

# Nearest copy of a register's complement
# The register's QN carries the complement. Buffers keep the polarity and inverters flip it, so the search
# follows both and takes the net of the wanted polarity whose nearest pin lies closest to the target.
proc complement_near {block register x y} {
  set queue [list [list [[$register findITerm QN] getNet] 1]]
  set seen {}
  set best ""
  set best_distance -1
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$inverted && ($best_distance < 0 || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  puts "eco1: [$best getName] carries ~[$register getName], [expr {$best_distance / 1000.0}] um from the target"
  return $best
}

# Free sites beside a point
# A run of abutting fillers and decaps in one row, outside the switched domain's fence, that is wide enough
# for the cell. The search box grows until one is found, and the fill cells under the cell are removed.
proc place_in_fill {block inst x y region_box step} {
  set width [[$inst getMaster] getWidth]
  for {set reach $step} {$reach <= 20 * $step} {incr reach $step} {
    set rows [dict create]
    foreach filler [$block getInsts] {
      if {![regexp {^(FILLER|DECAP)} [[$filler getMaster] getName]]} {
        continue
      }
      set box [$filler getBBox]
      if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} {
        continue
      }
      if {[$box xMax] > [$region_box xMin] && [$box xMin] < [$region_box xMax] && \
          [$box yMax] > [$region_box yMin] && [$box yMin] < [$region_box yMax]} {
        continue
      }
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler]
    }
    set best ""
    set best_cost -1
    dict for {row_y fillers} $rows {
      set fillers [lsort -integer -index 0 $fillers]
      set run_start -1
      set run_end -1
      set run {}
      foreach entry [concat $fillers [list {-1 -1 NULL}]] {
        lassign $entry start end filler
        if {$start == $run_end} {
          set run_end $end
          lappend run $entry
          continue
        }
        if {$run_start >= 0 && $run_end - $run_start >= $width} {
          foreach candidate $run {
            set left [lindex $candidate 0]
            if {$left + $width > $run_end} {
              break
            }
            set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best_cost < 0 || $cost < $best_cost} {
              set best [list $left $row_y $run]
              set best_cost $cost
            }
          }
        }
        set run_start $start
        set run_end $end
        set run [list $entry]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "eco1: no free run of [expr {$width / 1000.0}] um near ($x, $y)"
  }
  lassign $best left row_y run
  set orient ""
  set removed 0
  foreach entry $run {
    lassign $entry start end filler
    if {$end > $left && $start < $left + $width} {
      set orient [$filler getOrient]
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  puts "eco1: [$inst getName] at ([expr {$left / 1000.0}], [expr {$row_y / 1000.0}]) $orient, $removed fill cells removed"
}

# Edits
global_route -start_incremental
set touched {}
foreach register_name {u_alloc.add_q u_alloc.take_q} {
  set register [instance_at $block "${register_name}\$_DFF_P_"]
  lassign [$register getLocation] x y
  set data_pin [$register findITerm D]
  set old_net [$data_pin getNet]
  set iso_net [complement_near $block [instance_at $block {iso_q$_DFF_P_}] $x $y]
  set victim_net [complement_near $block [instance_at $block {u_alloc.fill_victim[2]$_DFF_P_}] $x $y]

  set stem eco1_[string map {. _} $register_name]
  set gate [odb::dbInst_create $block $gate_master ${stem}_gate]
  set new_net [odb::dbNet_create $block ${stem}_d]
  $data_pin disconnect
  $data_pin connect $new_net
  [$gate findITerm A1] connect $iso_net
  [$gate findITerm A2] connect $victim_net
  [$gate findITerm B] connect $old_net
  [$gate findITerm Y] connect $new_net
  place_in_fill $block $gate $x $y $region_box $search_step
  lappend touched $old_net $new_net $iso_net $victim_net
}

# Routes
# Every touched net loses its wires and is routed whole, so that no stub to a moved pin is left.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco1: route [$net getName]"
}
global_connect
global_route -end_incremental
utl::set_metrics_stage "detailedroute__{}"
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco1_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco1_antennas.log

# Fill
filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
