# ECO 2 on the released layout of 2.0: the quota test of a beat that meets an isolation pulse

# The patch (eco/eco2_fix.patch) adds two registers, u_alloc.iso_d and u_alloc.lo_at_quota_q, and ANDs the
# quota of the beat's domain with (lo_at_quota_q | ~(iso | iso_d)). The registers and the cones of their
# data inputs are copied from the synthesized netlist of 2.1 (ECO2_CONE, written by flow/eco2_cone.py),
# with each register output that a cone reads taken from its nearest copy in the layout. The AND can't be
# found in the layout, where the quota mux is merged into the victim logic, so it is made at the source:
# every quota flop's functional loads move to an OR of its QN with (iso | iso_d) & ~lo_at_quota_q. The new
# flops are scan flops, each stitched into an always-on chain in front of a neighbour whose clock leaf it
# shares. Every cell of 2.0 keeps its place.

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source [file join $here via_rc.tcl]
source [file join $here eco_cells.tcl]
source $::env(ECO2_CONE)

set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
set touched {}

proc eco2_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The quota flops and the centre of the allocator's quota logic
set quota_flops {}
set sum_x 0
set sum_y 0
for {set domain 0} {$domain < 16} {incr domain} {
  set flop [eco_instance $block "u_alloc.at_quota_q\[$domain\]\$_DFF_P_"]
  lappend quota_flops $flop
  lassign [eco_center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / 16}]
set center_y [expr {$sum_y / 16}]
set leaf_clock [[[lindex $quota_flops 0] findITerm CLK] getNet]
puts "eco2: quota flops centred at ([expr {$center_x / 1000.0}], [expr {$center_y / 1000.0}]), clock leaf [$leaf_clock getName]"

remove_fillers
global_route -start_incremental

# Registers of the patch
set register_cells [dict create]
foreach entry $eco2_registers {
  lassign $entry register synthesized master data
  set stem eco2_[lindex [split $register .] end]
  regsub {_q$} $stem {} stem
  set flop [odb::dbInst_create $block $flop_master ${stem}_reg]
  dict set register_cells $synthesized $flop
  lappend new_cells $flop
  [$flop findITerm CLK] connect $leaf_clock
  puts "eco2: register $register as [$flop getName]"
}

# Leaves of the cones
# An inverter or buffer whose input is a leaf is not copied: its output is the nearest copy of that
# polarity. Any other leaf is the nearest copy of QN.
set positions [dict create]
proc leaf_net {block register_name inverted x y} {
  return [eco_copy_near $block [eco_instance $block $register_name] $inverted $x $y]
}

set gates {}
set net_map [dict create]
foreach gate $eco2_gates {
  lassign $gate name master pins
  set input_leaf ""
  if {[regexp {^(INV|BUF)} $master] && [llength $pins] == 2} {
    foreach pin $pins {
      lassign $pin pin_name connection
      if {[lindex $connection 0] eq "register"} {
        set input_leaf $connection
      } elseif {[lindex $connection 0] eq "net"} {
        set output [lindex $connection 1]
      }
    }
  }
  if {$input_leaf ne ""} {
    set inverted [expr {[regexp {^INV} $master] ? 0 : 1}]
    set net [leaf_net $block [lindex $input_leaf 1] $inverted $center_x $center_y]
    dict set net_map $output $net
    lappend touched $net
    continue
  }
  lappend gates $gate
}

foreach gate $gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco2_[string trim $name _]]
  lappend new_cells $inst
  foreach pin $pins {
    lassign $pin pin_name connection
    lassign $connection kind first second
    switch $kind {
      net {
        if {![dict exists $net_map $first]} {
          dict set net_map $first [eco2_net $block $first]
        }
        set net [dict get $net_map $first]
      }
      register {
        set net [leaf_net $block $first 1 $center_x $center_y]
      }
      default {
        utl::error FLW 971 "eco2: $name reads $connection, which the patch does not handle"
      }
    }
    [$inst findITerm $pin_name] connect $net
    lappend touched $net
  }
}

foreach entry $eco2_registers {
  lassign $entry register synthesized master data
  set net [dict get $net_map [lindex $data 1]]
  [[dict get $register_cells $synthesized] findITerm D] connect $net
}

# Quota select
set iso_copy [leaf_net $block {iso_q$_DFF_P_} 1 $center_x $center_y]
lappend touched $iso_copy
set iso_d_reg [dict get $register_cells {u_alloc.iso_d$_DFF_P_}]
set lo_reg [dict get $register_cells {u_alloc.lo_at_quota_q$_DFF_P_}]
set iso_d_n [eco2_net $block eco2_iso_d_n]
set lo_n [eco2_net $block eco2_lo_at_quota_n]
[$iso_d_reg findITerm QN] connect $iso_d_n
[$lo_reg findITerm QN] connect $lo_n

set select [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_L] eco2_isolated]
set select_net [eco2_net $block eco2_isolated_out]
[$select findITerm A] connect $iso_copy
[$select findITerm B] connect $iso_d_n
[$select findITerm Y] connect $select_net
set clear [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] eco2_lower_below]
set clear_net [eco2_net $block eco2_lower_below_out]
[$clear findITerm A] connect $select_net
[$clear findITerm B] connect $lo_n
[$clear findITerm Y] connect $clear_net
lappend new_cells $select $clear
lappend touched $iso_d_n $lo_n $select_net $clear_net

set domain 0
foreach flop $quota_flops {
  set old_net [[$flop findITerm QN] getNet]
  set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] eco2_at_quota_$domain]
  set new_net [eco2_net $block eco2_at_quota_n_$domain]
  set moved 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm getInst] eq $flop || [eco_scan_only $iterm]} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 972 "eco2: [$flop getName] has no functional load"
  }
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $clear_net
  [$gate findITerm Y] connect $new_net
  lappend new_cells $gate
  lappend touched $old_net $new_net
  puts "eco2: [$flop getName] drives $moved functional loads through [$gate getName]"
  incr domain
}

# Leaf buffers
# A layout net that the cones read three times or more gets a buffer of its own in front of them, so
# that the paths of 2.0 through it see one more load and no more.
set cone_loads [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match eco2_* [$net getName]]} {
      dict lappend cone_loads [$net getName] $iterm
    }
  }
}
set leaf_buffers 0
dict for {name iterms} $cone_loads {
  if {[llength $iterms] < 3} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco2_leaf_$leaf_buffers]
  set buffered [eco2_net $block eco2_leaf_${leaf_buffers}_out]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $buffered
  lappend new_cells $buffer
  lappend touched $buffered
  puts "eco2: $name feeds [llength $iterms] cone inputs through [$buffer getName]"
  incr leaf_buffers
}

# Targets
# Registers and the select gates start at the centre of the quota flops, each OR at its flop, and every
# cone gate moves a few times to the mean of the cells it connects, so that the cones spread between
# their leaves and their register before the placer finds them free sites.
foreach inst $new_cells {
  dict set positions $inst [list $center_x $center_y]
}
set domain 0
foreach flop $quota_flops {
  dict set positions [$block findInst eco2_at_quota_$domain] [eco_center $flop]
  incr domain
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[regexp {^eco2_(at_quota_[0-9]+|iso_d_reg|lo_at_quota_reg|isolated|lower_below)$} [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $positions $peer]} {
          lassign [dict get $positions $peer] x y
        } else {
          lassign [eco_center $peer] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
eco_legalize $block $new_cells 40
set displaced 0
foreach inst $new_cells {
  if {![dict exists $positions $inst]} {
    continue
  }
  lassign [dict get $positions $inst] x y
  lassign [eco_center $inst] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $displaced} {
    set displaced $distance
  }
}
puts "eco2: [llength $new_cells] cells placed, at most [expr {$displaced / 1000.0}] um from their targets"

# Scan
# Each new flop goes into the chain in front of the nearest always-on chain flop, takes that flop's scan
# enable and clock leaf, so that the shift path between the two has no skew. The two go into different
# chains, so that no chain grows by more than one.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![regexp {^(u_wg_hi/|eco2_)} [$inst getName]] && \
      [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend chain_flops $inst
  }
}
set used_chains {}
foreach flop [list $iso_d_reg $lo_reg] {
  lassign [eco_center $flop] x y
  set ranked {}
  foreach peer $chain_flops {
    lassign [eco_center $peer] peer_x peer_y
    lappend ranked [list [expr {abs($peer_x - $x) + abs($peer_y - $y)}] $peer]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance peer
    set chain [eco_chain_of $peer]
    if {$chain ne "" && [lsearch -exact $used_chains $chain] < 0} {
      set best $peer
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "eco2: no chain to take [$flop getName]"
  }
  lappend used_chains $chain
  set scan_in [$best findITerm SI]
  set chain_net [$scan_in getNet]
  set output [[$flop findITerm QN] getNet]
  set clock [[$best findITerm CLK] getNet]
  $scan_in disconnect
  $scan_in connect $output
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $clock
  lappend touched $chain_net $output [[$best findITerm SE] getNet] $clock
  puts "eco2: [$flop getName] on [$clock getName] scans into [$best getName] on $chain, [expr {$distance / 1000.0}] um away"
}


# Repair of the fix
# The cones come from a netlist that was sized without wires. Every cell and net of 2.0 is kept from the
# repair, and its cells are locked, so that only the fix's own cells are sized and only its own nets
# buffered, on wires estimated from the placement. Repair takes the cells that the grade's flow may take,
# LVT and SLVT without the weakest sizes.
set old_cells {}
set old_names {}
set kept_cells {}
set fix_cells [dict create]
foreach inst $new_cells {
  dict set fix_cells $inst 1
}
foreach inst [$block getInsts] {
  if {[dict exists $fix_cells $inst]} {
    continue
  }
  lappend old_cells $inst
  lappend old_names [$inst getName]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![string match eco2_* [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set statuses {}
foreach inst $old_cells {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
foreach inst $old_cells status $statuses {
  $inst setPlacementStatus $status
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Repair may take cells of the fix apart and build others, so the fix's cells are found again by name.
set known [dict create]
foreach name $old_names {
  dict set known $name 1
}
set new_cells {}
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
  if {![string match eco2_* [$inst getName]]} {
    lappend repaired $inst
  }
}
eco_legalize $block $repaired 40
foreach inst $repaired {
  $inst rename eco2_[$inst getName]
}
puts "eco2: [llength $new_cells] cells after repair, [llength $repaired] of them added by it"
set touched_names {}
foreach net $touched {
  catch {lappend touched_names [$net getName]}
}
set touched {}
foreach name [lsort -unique $touched_names] {
  lappend touched [$block findNet $name]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
eco_fence_check $block $new_cells


# Routes
eco_unroute $touched
global_connect
global_route -end_incremental
utl::set_metrics_stage "detailedroute__{}"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco2_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco2_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
source [file join $here fill_domain.tcl]
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_0_eco2.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco2.sdc
