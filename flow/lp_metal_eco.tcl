# Metal-only ECO dry run on a scratch copy of 2.2: two spare flops on free-running clock leaves

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source [file join $here via_rc.tcl]
source [file join $here eco_cells.tcl]

# The script runs twice. With LP_METAL_SURVEY set it only lists the candidates for each spare's D, whose
# toggles the workload then counts on 2.2's netlist. With LP_METAL_ACTIVITY naming those counts it makes
# the edits, taking the nearest candidate that toggled.
set survey [expr {[info exists ::env(LP_METAL_SURVEY)] && $::env(LP_METAL_SURVEY) ne ""}]
set activity [dict create]
if {!$survey} {
  if {![info exists ::env(LP_METAL_ACTIVITY)] || ![file readable $::env(LP_METAL_ACTIVITY)]} {
    utl::error FLW 937 "lp_metal_eco: no workload activity of the candidates (LP_METAL_ACTIVITY)"
  }
  set channel [open $::env(LP_METAL_ACTIVITY)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set activity {*}$line
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 938 "lp_metal_eco: unreadable activity line: $line"
    }
  }
  close $channel
}

set block [ord::get_db_block]
set switched_group [$block findGroup PD_SW]
set switched_supply [$block findNet VDD_SW]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set setup_reserve 100.0
set touched {}

proc um {distance} {
  return [format %.2f [expr {$distance / $::micron}]]
}

proc distance {inst x y} {
  lassign [eco_center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "always-on" : [$group getName]}]
}

proc new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 922 "lp_metal_eco: net $name is already in the database"
  }
  return [odb::dbNet_create $block $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc slack {iterm min_max} {
  return [get_property [sta::db_to_sta_pin $iterm] slack_$min_max]
}

# A pin on a timed path with at least the reserve of setup slack, as in 2.1's dry run
proc timed {iterm reserve} {
  set slack [slack $iterm max]
  return [expr {[string is double -strict $slack] && $slack >= $reserve && $slack < 1e6}]
}

proc ps {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return "untimed"
  }
  return [format "%.1f ps" $slack]
}

proc wire_length {nets} {
  set length 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_1_lp_metal_eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [group_name $inst]]
  }
  return $cells
}

# A register here is a flop or latch of the library, so clock gates and macros do not count.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Free-running leaves
# The walk goes forward from the root through buffers and inverters only. A net counts as a leaf when it
# reaches the clock pin of a register.
proc free_running_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The same walk in reverse proves one leaf. Its drivers back to the root must all be buffers or inverters,
# with an even number of inverters. The result gives the cells from the root down, or the first cell that
# is neither.
proc clock_path {net root} {
  set path {}
  set inverters 0
  while {$net ne $root} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return [list 0 "no driver on [$net getName]" $path]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list 0 "[$driver getName] ($master)" $path]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    }
    set path [linsert $path 0 [$driver getName]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength $path] > 64} {
      return [list 0 "broken path at [$driver getName]" $path]
    }
  }
  if {$inverters % 2} {
    return [list 0 "$inverters inverters" $path]
  }
  return [list 1 "" $path]
}

# A net for the spare's D: the output of a register, with no port, macro, clock gate, tie, clamp or spare
# on it, no clock or scan pin, and every pin in the register's own domain
proc data_candidate {net group} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  if {[string match clknet* [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]] || [$iterm getSigType] ne "SIGNAL"} {
      return 0
    }
    if {[regexp {(^|/)spare_} [$inst getName]] || [regexp {^u_clamp[./]} [$inst getName]]} {
      return 0
    }
    if {[$inst getGroup] ne $group || ([$master isSequential] && $pin ni {D QN})} {
      return 0
    }
    if {[eco_scan_only $iterm]} {
      return 0
    }
  }
  return 1
}

# First entry of a ranked list (distance, name, instance, ...) whose register toggled on the workload
proc first_active {ranked} {
  global activity
  foreach entry $ranked {
    set name [string map {\\ {}} [lindex $entry 1]]
    if {![dict exists $activity $name]} {
      utl::error FLW 939 "lp_metal_eco: $name was not surveyed; the activity is older than the database"
    }
    if {[dict get $activity $name] > 0} {
      return [linsert $entry end [dict get $activity $name]]
    }
  }
  return ""
}

# Verilog name of an instance, as the netlist writes it, for the workload checker
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Roots and leaves
set hi_gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_hi_gate} [$inst getName]]} {
    set hi_gate $inst
  }
}
if {$hi_gate eq ""} {
  utl::error FLW 923 "lp_metal_eco: no clock gate of the upper group (u_hi_gate)"
}
set roots [dict create always-on [$block findNet clk] PD_SW [[$hi_gate findITerm GCLK] getNet]]
set free_leaves [dict create]
set leaf_registers [dict create]
dict for {domain root} $roots {
  set count 0
  foreach net [free_running_leaves $root] {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend registers [$iterm getInst]
      }
    }
    # A leaf serves a spare of its domain only if every register on it is in that domain.
    if {[lsort -unique [lmap inst $registers {group_name $inst}]] eq [list $domain]} {
      dict set free_leaves [$net getName] $domain
      dict set leaf_registers [$net getName] $registers
      incr count
    }
  }
  puts "lp_metal_eco: $count free-running leaves of the $domain clock from [$root getName]"
  if {$count == 0} {
    utl::error FLW 936 "lp_metal_eco: no free-running leaf of the $domain clock"
  }
}

# Clusters
# Outside the fence, the cluster with a spare flop nearest to the op queue's entries on average. Inside
# it, the region's cluster whose spare flop has a free-running leaf nearest.
set entries {}
foreach inst [$block getInsts] {
  if {[regexp {^u_queue\.g_bank\\?\[[0-9]+\\?\]\.g_row\\?\[[0-9]+\\?\]\.entry} [$inst getName]] && [is_register $inst]} {
    lappend entries $inst
  }
}
if {[llength $entries] == 0} {
  utl::error FLW 924 "lp_metal_eco: no op queue entry registers (u_queue.g_bank\[b\].g_row\[r\].entry)"
}
set entry_points [lmap inst $entries {eco_center $inst}]

proc nearest_leaf {inst domain} {
  global free_leaves block
  lassign [eco_center $inst] x y
  set best ""
  dict for {name leaf_domain} $free_leaves {
    if {$leaf_domain ne $domain} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set reach [distance [$iterm getInst] $x $y]
      if {$best eq "" || $reach < [lindex $best 0] || ($reach == [lindex $best 0] && $name < [lindex $best 1])} {
        set best [list $reach $name]
      }
    }
  }
  return $best
}

set ranked_always_on {}
set ranked_switched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_c[0-9]+_flop$} $name] && [$inst getGroup] eq "NULL"} {
    lassign [eco_center $inst] x y
    set total 0
    foreach point $entry_points {
      set total [expr {$total + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
    lappend ranked_always_on [list [expr {$total / [llength $entry_points]}] $name]
  } elseif {[regexp {^u_wg_hi/spare_c[0-9]+_flop$} $name] && [$inst getGroup] eq $switched_group} {
    lappend ranked_switched [list [lindex [nearest_leaf $inst PD_SW] 0] $name]
  }
}
if {[llength $ranked_always_on] == 0 || [llength $ranked_switched] == 0} {
  utl::error FLW 925 "lp_metal_eco: no always-on spare flop or no spare flop in u_wg_hi"
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $ranked_always_on]] 0] queue_mean always_on_flop
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $ranked_switched]] 0] switched_reach switched_flop
puts "lp_metal_eco: [llength $entries] queue entry registers, $always_on_flop [um $queue_mean] um from them on average"

# Each edit: the domain, the spare flop and the spare inverter of its cluster, with its tie
set edits {}
foreach {domain flop_name} [list always-on $always_on_flop PD_SW $switched_flop] {
  set stem [string range $flop_name 0 end-5]
  set flop [eco_instance $block ${stem}_flop]
  set inverter [eco_instance $block ${stem}_inv]
  set tie_net [$block findNet ${stem}_lo]
  if {$tie_net eq "NULL"} {
    utl::error FLW 926 "lp_metal_eco: no tie net ${stem}_lo"
  }
  foreach spare [list $flop $inverter] {
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] ? $net ne "NULL" : $net ne $tie_net} {
        utl::error FLW 927 "lp_metal_eco: [$spare getName] is in use already ([[$iterm getMTerm] getName])"
      }
    }
  }
  lappend edits [dict create domain $domain stem $stem flop $flop inverter $inverter tie_net $tie_net]
}

# Timing before
extract
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set cells_before [cell_list $block]

# Targets
set chosen {}
set surveyed {}
foreach edit $edits {
  set domain [dict get $edit domain]
  set flop [dict get $edit flop]
  set group [$flop getGroup]
  lassign [eco_center $flop] x y

  # Clock: the nearest free-running leaf, proved back to its root
  lassign [nearest_leaf $flop $domain] leaf_reach leaf_name
  set leaf [$block findNet $leaf_name]
  lassign [clock_path $leaf [dict get $roots $domain]] free why path
  if {!$free} {
    utl::error FLW 928 "lp_metal_eco: leaf $leaf_name is not free-running: $why"
  }
  dict set edit leaf $leaf
  dict set edit leaf_reach $leaf_reach
  dict set edit clock_path $path

  # D: the output of the nearest register on a free-running leaf of the same domain that toggles on the
  # workload. The spare's pin adds load to that output, so it must keep the reserve of setup slack.
  set ranked {}
  dict for {name leaf_domain} $free_leaves {
    if {$leaf_domain ne $domain} {
      continue
    }
    foreach register [dict get $leaf_registers $name] {
      if {[regexp {(^|/)spare_} [$register getName]] || [$register findITerm QN] eq "NULL"} {
        continue
      }
      set output [[$register findITerm QN] getNet]
      if {[data_candidate $output $group] && [timed [$register findITerm QN] $setup_reserve]} {
        lappend ranked [list [distance $register $x $y] [$register getName] $register $output $name]
      }
    }
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 929 "lp_metal_eco: no free-running register output for [$flop getName]"
  }
  set ranked [lsort -integer -index 0 [lsort -index 1 $ranked]]
  if {$survey} {
    lappend surveyed {*}[lmap entry $ranked {lindex $entry 2}]
    continue
  }
  set active [first_active $ranked]
  if {$active eq ""} {
    utl::error FLW 941 "lp_metal_eco: none of the [llength $ranked] candidates for [$flop getName] toggled on the workload"
  }
  lassign $active data_reach - source data_net source_leaf toggles
  dict set edit toggles $toggles
  dict set edit source $source
  dict set edit data_net $data_net
  dict set edit data_reach $data_reach
  dict set edit source_leaf $source_leaf

  # Scan: in front of the nearest chain flop of the same domain on a free-running leaf, so that the new
  # shift path runs between two ungated branches of one tree
  set ranked {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [$inst getGroup] ne $group || \
        [regexp {(^|/)spare_} [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![dict exists $free_leaves [$clock getName]] || \
        [[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
      continue
    }
    lappend ranked [list [distance $inst $x $y] [$inst getName] $inst]
  }
  set neighbour ""
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    lassign $entry scan_reach - inst
    set chain [eco_chain_of $inst]
    if {$chain ne ""} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 931 "lp_metal_eco: no chain flop of its domain near [$flop getName]"
  }
  dict set edit neighbour $neighbour
  dict set edit chain $chain
  dict set edit scan_reach $scan_reach
  dict set edit chain_net [[$neighbour findITerm SI] getNet]
  dict set edit scan_enable [[$neighbour findITerm SE] getNet]
  dict set edit inverter_reach [distance [dict get $edit inverter] $x $y]
  lappend chosen $edit
}
set edits $chosen

# Gated reference for the fault run of the workload checker
# Of the 64 queue entry registers on gated leaves nearest to the always-on spare, the nearest whose value
# changes on the workload.
lassign [eco_center [$block findInst $always_on_flop]] x y
set ranked {}
foreach inst $entries {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && ![dict exists $free_leaves [$clock getName]]} {
    lappend ranked [list [distance $inst $x $y] [$inst getName] $inst]
  }
}
if {[llength $ranked] == 0} {
  utl::error FLW 932 "lp_metal_eco: every queue entry register is on a free-running leaf"
}
set ranked [lrange [lsort -integer -index 0 [lsort -index 1 $ranked]] 0 63]
if {$survey} {
  lappend surveyed {*}[lmap entry $ranked {lindex $entry 2}]
} else {
  set active [first_active $ranked]
  if {$active eq ""} {
    utl::error FLW 942 "lp_metal_eco: none of the [llength $ranked] nearest gated queue entries changed on the workload"
  }
  lassign $active - - gated toggles
  set gated_leaf [[$gated findITerm CLK] getNet]
  lassign [clock_path $gated_leaf [$block findNet clk]] - gated_by
  puts "lp_metal_eco: gated reference [$gated getName] on [$gated_leaf getName], behind $gated_by,\
    $toggles toggles on the workload"
}

# Candidates for the survey
if {$survey} {
  set channel [open $::env(RESULTS_DIR)/lp_metal_survey.svh w]
  puts $channel "// Registers of the dry run's workload survey, written by flow/lp_metal_eco.tcl"
  puts $channel "localparam int CANDIDATES = [llength $surveyed];"
  puts $channel "wire candidate \[CANDIDATES\];"
  puts $channel "string candidate_names \[CANDIDATES\];"
  set index 0
  foreach register $surveyed {
    puts $channel "assign candidate\[$index\] = larkana_uoc_tb.dut.[verilog_name [$register getName]].QN;"
    puts $channel "initial candidate_names\[$index\] = \"[string map {\\ {}} [$register getName]]\";"
    incr index
  }
  close $channel
  puts "lp_metal_eco: [llength $surveyed] candidates written for the workload survey"
  exit
}

# Slack where each edit lands
set slack_before [dict create]
foreach edit $edits {
  foreach iterm [list [[dict get $edit neighbour] findITerm SI] [[dict get $edit source] findITerm QN]] {
    dict set slack_before $iterm [list [slack $iterm max] [slack $iterm min]]
  }
}

# Edits
# The spare flop takes the leaf, the register output on D and the neighbour's place on the chain. Its
# QN drives the neighbour's SI and the spare inverter, whose output stays open, so the function does not
# change.
global_route -start_incremental
set done {}
foreach edit $edits {
  dict with edit {
    set prefix [expr {$domain eq "PD_SW" ? "u_wg_hi/" : ""}]
    set q_net [new_net $block ${prefix}lp_metal_q]
    connect $neighbour SI $q_net
    connect $flop QN $q_net
    connect $flop SI $chain_net
    connect $flop SE $scan_enable
    connect $flop D $data_net
    connect $flop CLK $leaf
    $inverter setDoNotTouch 0
    connect $inverter A $q_net
    $inverter setDoNotTouch 1
    set nets [list $leaf $chain_net $scan_enable $data_net $q_net $tie_net]
    lappend touched {*}$nets
  }
  dict set edit q_net $q_net
  dict set edit nets $nets
  dict set edit wire_before [wire_length $nets]
  lappend done $edit

  puts "lp_metal_eco: [$flop getName] ($domain) clock [$leaf getName], [um $leaf_reach] um to its nearest pin,\
    [llength [dict get $leaf_registers [$leaf getName]]] registers on it, free-running from\
    [[dict get $roots $domain] getName] through [llength $clock_path] buffers and inverters ([join $clock_path { > }])"
  puts "lp_metal_eco: [$flop getName] D on [$data_net getName], QN of [$source getName] on $source_leaf,\
    [um $data_reach] um away, $toggles toggles on the workload"
  puts "lp_metal_eco: [$flop getName] QN on [$q_net getName] to [$inverter getName]/A ([um $inverter_reach] um,\
    output open) and [$neighbour getName]/SI on $chain ([um $scan_reach] um), SI from [$chain_net getName],\
    SE from [$scan_enable getName]"
}
set edits $done

# Connections as intended
set wrong 0
foreach edit $edits {
  dict with edit {
    set expected [list $flop CLK $leaf $flop D $data_net $flop SI $chain_net $flop SE $scan_enable $flop QN $q_net \
      $inverter A $q_net $neighbour SI $q_net]
    foreach {inst pin net} $expected {
      if {[[$inst findITerm $pin] getNet] ne $net} {
        puts "lp_metal_eco: [$inst getName]/$pin is not on [$net getName]"
        incr wrong
      }
    }
    if {[[$inverter findITerm Y] getNet] ne "NULL"} {
      puts "lp_metal_eco: [$inverter getName]/Y is not open"
      incr wrong
    }
    if {[llength [$q_net getITerms]] != 3} {
      puts "lp_metal_eco: [$q_net getName] has pins other than [$flop getName]/QN, [$inverter getName]/A and\
        [$neighbour getName]/SI"
      incr wrong
    }
    foreach net [list $leaf $data_net $q_net] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getGroup] ne [$flop getGroup]} {
          puts "lp_metal_eco: [$net getName] reaches [[$iterm getInst] getName] outside the domain of [$flop getName]"
          incr wrong
        }
      }
    }
  }
}
if {$wrong > 0} {
  utl::error FLW 933 "lp_metal_eco: $wrong connections are not as intended"
}

# Routes
set touched [lsort -unique $touched]
set length_before [wire_length $touched]
eco_unroute $touched
global_connect
global_route -end_incremental
utl::set_metrics_stage "detailedroute__{}"
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_lp_metal_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_1_lp_metal_eco_antennas.log

# Cells, supplies and fill as they were
set cells_after [cell_list $block]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach before $cells_before after $cells_after {
    if {$before ne $after && [incr changed] <= 5} {
      puts "lp_metal_eco: cell changed: $before -> $after"
    }
  }
  utl::error FLW 934 "lp_metal_eco: cells were added, removed, moved or resized"
}
set off_supply 0
foreach inst [$switched_group getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne $switched_supply} {
    incr off_supply
  }
}
if {$off_supply > 0} {
  utl::error FLW 935 "lp_metal_eco: $off_supply cells of PD_SW are not on VDD_SW after the global connection"
}
puts "lp_metal_eco: [llength $cells_after] cells in place, [llength [$switched_group getInsts]] of them in PD_SW on VDD_SW"

# Wires and timing after
set length_after [wire_length $touched]
set violations 0
set report [open $::env(REPORTS_DIR)/6_1_lp_metal_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "lp_metal_eco: [llength $touched] nets routed again ([join [lmap net $touched {$net getName}] {, }]),\
  [um $length_before] um before, [um $length_after] um after,\
  [format %+.2f [expr {($length_after - $length_before) / $micron}]] um added, $violations router violations"

extract
puts "lp_metal_eco: worst setup slack [ps [expr {$setup_before * 1e12}]] before,\
  [ps [expr {[sta::worst_slack_cmd max] * 1e12}]] after"
puts "lp_metal_eco: worst hold slack [ps [expr {$hold_before * 1e12}]] before,\
  [ps [expr {[sta::worst_slack_cmd min] * 1e12}]] after"
foreach edit $edits {
  dict with edit {
    foreach iterm [list [$neighbour findITerm SI] [$source findITerm QN]] {
      lassign [dict get $slack_before $iterm] setup hold
      puts "lp_metal_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: setup [ps $setup] ->\
        [ps [slack $iterm max]], hold [ps $hold] -> [ps [slack $iterm min]]"
    }
    set iterm [$flop findITerm D]
    puts "lp_metal_eco: [$flop getName]/D: setup [ps [slack $iterm max]], hold [ps [slack $iterm min]]"
    set added [expr {[wire_length $nets] - $wire_before}]
    puts "lp_metal_eco: [$flop getName]: [um $wire_before] um of wire on its [llength $nets] nets before,\
      [um [wire_length $nets]] um after, [format %+.2f [expr {$added / $micron}]] um"
  }
}

# Names for the workload checker
set names [open $::env(RESULTS_DIR)/lp_metal_flops.svh w]
puts $names "// Flops of the metal-only dry run on 2.2, written by flow/lp_metal_eco.tcl"
foreach {key inst} [list ALWAYS_ON [dict get [lindex $edits 0] flop] SWITCHED [dict get [lindex $edits 1] flop] \
    GATED $gated] {
  puts $names "`define METAL_FOLLOW_${key}_NAME \"[string map {\\ {}} [$inst getName]]\""
  foreach pin {CLK D QN} {
    puts $names "`define METAL_FOLLOW_${key}_$pin larkana_uoc_tb.dut.[verilog_name [$inst getName]].$pin"
  }
}
close $names

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
