# Metal-only ECO dry run on a scratch copy of 2.1: four function-neutral edits from the spare cells

# Every edit uses spare cells that are already placed and changes only their wiring, so no cell is added,
# removed, moved or resized and the fill stays as it is. The always-on edits take one cluster, the first
# with a spare flop, and the switched edit takes the first cluster of u_wg_hi. Targets are the nearest
# that leave 100 ps of setup slack where the edit adds delay, ties going to the lower name.

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source [file join $here via_rc.tcl]
source [file join $here eco_cells.tcl]

set block [ord::get_db_block]
set switched_group [$block findGroup PD_SW]
set switched_supply [$block findNet VDD_SW]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set setup_reserve 100.0
set touched {}

proc metal_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 991 "metal_eco: net $name is already in the database"
  }
  return [odb::dbNet_create $block $name]
}

proc metal_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

proc metal_slack {iterm min_max} {
  return [get_property [sta::db_to_sta_pin $iterm] slack_$min_max]
}

proc metal_ps {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return "untimed"
  }
  return [format "%.1f ps" $slack]
}

# A pin on a timed path with at least the reserve of setup slack. Unconstrained pins are passed over, so
# that the edit's cost can be read.
proc metal_timed {iterm reserve} {
  set slack [metal_slack $iterm max]
  return [expr {[string is double -strict $slack] && $slack >= $reserve && $slack < 1e6}]
}

proc metal_distance {inst x y} {
  lassign [eco_center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc metal_wire_length {nets} {
  set length 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}

# Extraction as the final report makes it, read back so that timing sees the wires
define_process_corner -ext_model_index 0 X
proc metal_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_1_metal_eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Cell list, to prove at the end that no cell changed
proc metal_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [expr {$group eq "NULL" ? "" : [$group getName]}]]
  }
  return $cells
}

# A logic net for rebuffering: one driver, loads on two to four cells, all in one domain, no port, clock or
# scan pin, no load that serves only the chains, no macro, tie or spare cell
proc metal_net_candidate {net switched} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    return ""
  }
  if {[string match clknet* [$net getName]]} {
    return ""
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TIE|ICG|SDF)} [$master getName]] || [regexp {(^|/)spare_} [$inst getName]]} {
      return ""
    }
    if {[regexp {^u_clamp[./]} [$inst getName]] || [$iterm getSigType] ne "SIGNAL"} {
      return ""
    }
    if {([$inst getGroup] ne "NULL") != $switched} {
      return ""
    }
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return ""
      }
      set driver $iterm
    } elseif {[eco_scan_only $iterm]} {
      return ""
    } else {
      lappend loads $inst
    }
  }
  set cells [llength [lsort -unique $loads]]
  if {$driver eq "" || $cells < 2 || $cells > 4} {
    return ""
  }
  return $driver
}

# Nearest net whose farthest pin is nearest to the spare
proc metal_pick_net {block spare switched reserve} {
  lassign [eco_center $spare] x y
  set ranked {}
  foreach net [$block getNets] {
    set driver [metal_net_candidate $net $switched]
    if {$driver eq ""} {
      continue
    }
    set reach 0
    foreach iterm [$net getITerms] {
      set distance [metal_distance [$iterm getInst] $x $y]
      if {$distance > $reach} {
        set reach $distance
      }
    }
    lappend ranked [list $reach [$net getName] $net $driver]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    lassign $entry reach name net driver
    if {[metal_timed $driver $reserve]} {
      return [list $net $driver $reach]
    }
  }
  utl::error FLW 992 "metal_eco: no net for [$spare getName]"
}

# Rebuffering through a spare: the spare's input leaves the tie and joins the net, and every load moves to
# its output.
proc metal_rebuffer {block spare net driver new_name} {
  global touched
  set tie_net [[$spare findITerm A] getNet]
  set output [metal_net $block $new_name]
  $spare setDoNotTouch 0
  set moved {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $output
  }
  metal_connect $spare A $net
  metal_connect $spare Y $output
  $spare setDoNotTouch 1
  lappend touched $net $output $tie_net
  return $moved
}

# Clusters
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_flop$} [$inst getName]]} {
    lappend always_on_stems [string range [$inst getName] 0 end-5]
  } elseif {[regexp {^u_wg_hi/spare_c[0-9]+_tielo$} [$inst getName]]} {
    lappend switched_stems [string range [$inst getName] 0 end-6]
  }
}
if {![info exists always_on_stems] || ![info exists switched_stems]} {
  utl::error FLW 993 "metal_eco: the start database has no spare flop or no spare cluster in u_wg_hi"
}
set cluster [lindex [lsort $always_on_stems] 0]
set switched_cluster [lindex [lsort $switched_stems] 0]
set tie_net [$block findNet ${cluster}_lo]
set switched_tie_net [$block findNet ${switched_cluster}_lo]
puts "metal_eco: always-on cluster $cluster, switched cluster $switched_cluster"

set spare_buf [eco_instance $block ${cluster}_buf]
set spare_nand [eco_instance $block ${cluster}_nand2]
set spare_inv [eco_instance $block ${cluster}_inv]
set spare_flop [eco_instance $block ${cluster}_flop]
set switched_buf [eco_instance $block ${switched_cluster}_buf]
foreach spare [list $spare_buf $spare_nand $spare_inv $spare_flop $switched_buf] {
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] ? $net ne "NULL" : $net ni [list $tie_net $switched_tie_net]} {
      utl::error FLW 994 "metal_eco: [$spare getName] is in use already ([[$iterm getMTerm] getName])"
    }
  }
}

# Timing before
metal_extract
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set cells_before [metal_cells $block]

# Targets
# The rebuffered net and the rebuilt gate are the nearest to their spares. The spare flop goes in front of
# the nearest always-on chain flop on a tree leaf.
lassign [metal_pick_net $block $spare_buf 0 $setup_reserve] buffered_net buffered_driver buffered_reach

lassign [eco_center $spare_nand] x y
set ranked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^AND2x[0-9]+_ASAP7_75t_[LR]$} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL" || \
      [regexp {^(u_clamp[./]|eco2_|spare_)} $name] || [$inst isDoNotTouch]} {
    continue
  }
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet] [[$inst findITerm Y] getNet]]
  if {"NULL" in $nets || [llength [[lindex $nets 2] getITerms]] < 2} {
    continue
  }
  if {[lsearch -regexp [lmap net $nets {$net getName}] {^clknet|_lo$}] < 0} {
    lappend ranked [list [metal_distance $inst $x $y] $name $inst]
  }
}
set old_gate ""
foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
  lassign $entry gate_distance name inst
  if {[metal_timed [$inst findITerm Y] $setup_reserve]} {
    set old_gate $inst
    break
  }
}
if {$old_gate eq ""} {
  utl::error FLW 995 "metal_eco: no AND2 near $cluster to rebuild"
}
set gate_a [[$old_gate findITerm A] getNet]
set gate_b [[$old_gate findITerm B] getNet]
set gate_y [[$old_gate findITerm Y] getNet]

lassign [eco_center $spare_flop] x y
set ranked {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL" || \
      [regexp {^(eco2_|spare_)} [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} {
    continue
  }
  lappend ranked [list [metal_distance $inst $x $y] [$inst getName] $inst]
}
set neighbour ""
foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
  lassign $entry flop_distance name inst
  set chain [eco_chain_of $inst]
  if {$chain ne ""} {
    set neighbour $inst
    break
  }
}
if {$neighbour eq ""} {
  utl::error FLW 996 "metal_eco: no chain flop near [$spare_flop getName]"
}
set leaf [[$neighbour findITerm CLK] getNet]
set chain_net [[$neighbour findITerm SI] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]

lassign [metal_pick_net $block $switched_buf 1 $setup_reserve] switched_net switched_driver switched_reach

# Slack where each edit lands
set watch [dict create rebuffer $buffered_driver rebuild [$old_gate findITerm Y] scan [$neighbour findITerm SI] \
  switched $switched_driver]
set slack_before [dict create]
dict for {edit iterm} $watch {
  dict set slack_before $edit [list [metal_slack $iterm max] [metal_slack $iterm min]]
}

# Edits
global_route -start_incremental

set moved [metal_rebuffer $block $spare_buf $buffered_net $buffered_driver metal_eco_buffered]
puts "metal_eco: rebuffer [$buffered_net getName] from [[$buffered_driver getInst] getName] through [$spare_buf getName],\
  [llength $moved] loads ([join $moved {, }]) on metal_eco_buffered, farthest pin [expr {$buffered_reach / $micron}] um"

# AND2 = spare NAND2 and spare INV. The old gate's output is left open and its inputs go to the tie.
set gate_n [metal_net $block metal_eco_rebuilt_n]
$spare_nand setDoNotTouch 0
$spare_inv setDoNotTouch 0
metal_connect $spare_nand A $gate_a
metal_connect $spare_nand B $gate_b
metal_connect $spare_nand Y $gate_n
metal_connect $spare_inv A $gate_n
metal_connect $old_gate Y NULL
metal_connect $spare_inv Y $gate_y
metal_connect $old_gate A $tie_net
metal_connect $old_gate B $tie_net
$spare_nand setDoNotTouch 1
$spare_inv setDoNotTouch 1
dict set watch rebuild [$spare_inv findITerm Y]
lappend touched $gate_a $gate_b $gate_y $gate_n $tie_net
puts "metal_eco: [$old_gate getName] ([[$old_gate getMaster] getName]) rebuilt as [$spare_nand getName] and\
  [$spare_inv getName] from [$gate_a getName] and [$gate_b getName] to [$gate_y getName],\
  [expr {$gate_distance / $micron}] um away, its inputs on [$tie_net getName]"

# The spare takes the neighbour's leaf and scan enable, and D stays tied, so the flop shifts but drives no
# logic.
set scan_out [metal_net $block metal_eco_scan_q]
metal_connect $neighbour SI $scan_out
metal_connect $spare_flop QN $scan_out
metal_connect $spare_flop SI $chain_net
metal_connect $spare_flop SE $scan_enable
metal_connect $spare_flop CLK $leaf
lappend touched $leaf $chain_net $scan_enable $scan_out $tie_net
puts "metal_eco: [$spare_flop getName] on [$leaf getName] scans into [$neighbour getName] on $chain,\
  [expr {$flop_distance / $micron}] um away, SI from [$chain_net getName], SE from [$scan_enable getName]"

# Both the net and the spare are on VDD_SW, so this edit needs no clamp.
set moved [metal_rebuffer $block $switched_buf $switched_net $switched_driver u_wg_hi/metal_eco_buffered]
puts "metal_eco: rebuffer [$switched_net getName] from [[$switched_driver getInst] getName] through\
  [$switched_buf getName], [llength $moved] loads ([join $moved {, }]) on u_wg_hi/metal_eco_buffered,\
  farthest pin [expr {$switched_reach / $micron}] um"

# Connections as intended
set expected [list \
  $spare_buf A $buffered_net $spare_buf Y [$block findNet metal_eco_buffered] \
  $spare_nand A $gate_a $spare_nand B $gate_b $spare_nand Y $gate_n \
  $spare_inv A $gate_n $spare_inv Y $gate_y $old_gate A $tie_net $old_gate B $tie_net $old_gate Y NULL \
  $spare_flop D $tie_net $spare_flop SI $chain_net $spare_flop SE $scan_enable $spare_flop CLK $leaf \
  $spare_flop QN $scan_out $neighbour SI $scan_out \
  $switched_buf A $switched_net $switched_buf Y [$block findNet u_wg_hi/metal_eco_buffered]]
set wrong 0
if {[llength [$scan_out getITerms]] != 2} {
  puts "metal_eco: [$scan_out getName] has other loads than [$neighbour getName]/SI"
  incr wrong
}
foreach {inst pin net} $expected {
  if {[[$inst findITerm $pin] getNet] ne $net} {
    puts "metal_eco: [$inst getName]/$pin is not on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    incr wrong
  }
}
foreach net [list $buffered_net $gate_a $gate_b $gate_y [$block findNet metal_eco_buffered]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      puts "metal_eco: always-on net [$net getName] reaches [[$iterm getInst] getName] in the region"
      incr wrong
    }
  }
}
foreach net [list $switched_net [$block findNet u_wg_hi/metal_eco_buffered]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getGroup] ne $switched_group} {
      puts "metal_eco: switched net [$net getName] reaches [[$iterm getInst] getName] outside the region"
      incr wrong
    }
  }
}
if {$wrong > 0} {
  utl::error FLW 997 "metal_eco: $wrong connections are not as intended"
}

# Routes
set touched [lsort -unique $touched]
set length_before [metal_wire_length $touched]
eco_unroute $touched
global_connect
global_route -end_incremental
utl::set_metrics_stage "detailedroute__{}"
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_metal_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_1_metal_eco_antennas.log

# Cells, supplies and fill as they were
set cells_after [metal_cells $block]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach before $cells_before after $cells_after {
    if {$before ne $after} {
      if {[incr changed] <= 5} {
        puts "metal_eco: cell changed: $before -> $after"
      }
    }
  }
  utl::error FLW 998 "metal_eco: $changed cells were added, removed, moved or resized"
}
set off_supply 0
foreach inst [$switched_group getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne $switched_supply} {
    incr off_supply
  }
}
if {$off_supply > 0} {
  utl::error FLW 999 "metal_eco: $off_supply cells of PD_SW are not on VDD_SW after the global connection"
}
puts "metal_eco: [llength $cells_after] cells in place, [llength [$switched_group getInsts]] of them on VDD_SW"

# Wires and timing after
set length_after [metal_wire_length $touched]
set violations 0
set report [open $::env(REPORTS_DIR)/6_1_metal_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "metal_eco: [llength $touched] nets routed again, [format %.2f [expr {$length_before / $micron}]] um before,\
  [format %.2f [expr {$length_after / $micron}]] um after, [format %+.2f [expr {($length_after - $length_before) / $micron}]] um added,\
  $violations router violations"
puts "metal_eco: spares used: [$spare_buf getName] [$spare_nand getName] [$spare_inv getName] [$spare_flop getName]\
  [$switched_buf getName]"

metal_extract
puts "metal_eco: worst setup slack [metal_ps [expr {$setup_before * 1e12}]] before,\
  [metal_ps [expr {[sta::worst_slack_cmd max] * 1e12}]] after"
puts "metal_eco: worst hold slack [metal_ps [expr {$hold_before * 1e12}]] before,\
  [metal_ps [expr {[sta::worst_slack_cmd min] * 1e12}]] after"
dict for {edit iterm} $watch {
  lassign [dict get $slack_before $edit] setup hold
  puts "metal_eco: $edit at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: setup [metal_ps $setup] ->\
    [metal_ps [metal_slack $iterm max]], hold [metal_ps $hold] -> [metal_ps [metal_slack $iterm min]]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
