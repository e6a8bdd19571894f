# Spare cells for metal-only fixes, placed into fill after ECO 2

# Clusters of spare gates are spread so that every logic cell has a spare of each gate kind of its own
# power domain within reach, and a subset of them also carries a scan flop and a clock gate, which need
# only the longer reach. Sites come from a greedy cover of the logic cells, binned by 4 um, at a radius
# that leaves room for the bin and for the cluster's spread once placed. Each kind takes the size that
# the grade's netlist uses most. Inputs are tied to the cluster's own TIELO and outputs stay open. The
# region's clusters are cells of u_wg_hi on VDD_SW, and spare clamps stand beside the clamps of the
# region's edge. Every cell of the layout keeps its place.
# Where SPARE_CLOCK_REACH is set (um), a cluster with a flop and a clock gate that lies farther than that
# from a free-running leaf of its domain's clock also gets a spare clock buffer hung on the nearest one.
# Where SPARE_CLOCK_STUB is set (um) as well, a spare clock buffer farther than that from its tap is fed by
# a buffer placed at the tap, so that the tree's net carries a short stub rather than the wire to the
# cluster. An 85 um stub on one leaf of 2.4 put a register's clock slew at 62 ps at TT, over the 60 ps
# that sign-off allows.

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set start [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "6_0_eco2"}]
load_design $start.odb $start.sdc
set_thread_count $::env(NUM_CORES)
source [file join $here via_rc.tcl]
source [file join $here eco_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set domain_group [$block findGroup PD_SW]
set switched_supply [$block findNet VDD_SW]
set bin 4000
set gate_radius 22000
set flop_radius [expr {[info exists ::env(SPARE_FLOP_RADIUS)] ? round($::env(SPARE_FLOP_RADIUS) * 1000) : 52000}]

# Gate mix
# Sizes barred from repair (xp and x1p) are left out, so that a fix never uses a cell the flow would not.
set gate_kinds {inv INV buf BUF nand2 NAND2 nor2 NOR2 and2 AND2 or2 OR2 xor2 XOR2 aoi21 AOI21 oai21 OAI21 \
  ao21 AO21 oa21 OA21 ao22 AO22}
# With SPARE_DATA_SIZES set (2.4's settings), cells that drive a clock net are not counted, since the
# clock tree's BUFx12 would otherwise set the size of the data buffer once hold repair uses few buffers.
set data_sizes [expr {[info exists ::env(SPARE_DATA_SIZES)] && $::env(SPARE_DATA_SIZES)}]
set uses [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_L$} $name -> function]} {
    continue
  }
  set drives_clock 0
  if {$data_sizes} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
  }
  if {!$drives_clock} {
    dict incr uses $name
  }
}
set kind_master [dict create]
foreach {kind function} $gate_kinds {
  set best ""
  set best_uses -1
  dict for {name count} $uses {
    if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_L\$" $name] && $count > $best_uses} {
      set best $name
      set best_uses $count
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "spares: the netlist has no $function cell to take the size from"
  }
  dict set kind_master $kind $best
  puts "spares: $kind takes $best, used $best_uses times"
}
dict set kind_master buf4 BUFx4_ASAP7_75t_L
dict set kind_master flop SDFHx1_ASAP7_75t_L
dict set kind_master icg ICGx1_ASAP7_75t_L
dict set kind_master tielo TIELOx1_ASAP7_75t_L
dict set kind_master tiehi TIEHIx1_ASAP7_75t_L
set cluster_gates {inv buf buf4 nand2 nor2 and2 or2 xor2 aoi21 oai21 ao21 oa21 ao22}

# Logic cells by bin and domain
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} [$master getName]]} {
    continue
  }
  set group [$inst getGroup]
  set domain [expr {$group ne "NULL" && [$group getName] eq "PD_SW" ? "switched" : "always_on"}]
  lassign [eco_center $inst] x y
  dict incr bins [list $domain [expr {$x / $bin}] [expr {$y / $bin}]]
}

# Greedy cover: each round takes the candidate that reaches the most bins not yet reached.
proc cover {bins candidates radius bin} {
  set reach [dict create]
  set steps [expr {$radius / $bin}]
  foreach candidate $candidates {
    lassign $candidate domain cx cy
    set list {}
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
      for {set dy [expr {abs($dx) - $steps}]} {$dy <= $steps - abs($dx)} {incr dy} {
        set key [list $domain [expr {$cx + $dx}] [expr {$cy + $dy}]]
        if {[dict exists $bins $key]} {
          lappend list $key
        }
      }
    }
    dict set reach $candidate $list
  }
  set open [dict create]
  foreach key [dict keys $bins] {
    dict set open $key 1
  }
  set chosen {}
  while {[dict size $open] > 0} {
    set best ""
    set best_gain 0
    dict for {candidate list} $reach {
      set gain 0
      foreach key $list {
        if {[dict exists $open $key]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $candidate
        set best_gain $gain
      }
    }
    if {$best eq ""} {
      utl::error FLW 982 "spares: [dict size $open] bins can't be reached"
    }
    lappend chosen $best
    foreach key [dict get $reach $best] {
      dict unset open $key
    }
  }
  return $chosen
}

set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set sites {}
foreach domain {always_on switched} {
  set domain_bins [dict filter $bins script {key count} {expr {[lindex $key 0] eq $domain}}]
  set sites [concat $sites [cover $domain_bins [dict keys $domain_bins] $gate_radius $bin]]
}
set flop_sites {}
foreach domain {always_on switched} {
  set domain_bins [dict filter $bins script {key count} {expr {[lindex $key 0] eq $domain}}]
  set candidates {}
  foreach site $sites {
    if {[lindex $site 0] eq $domain} {
      lappend candidates $site
    }
  }
  set flop_sites [concat $flop_sites [cover $domain_bins $candidates $flop_radius $bin]]
}
puts "spares: [llength $sites] clusters, [llength $flop_sites] of them with a flop and a clock gate"

# Clusters
set new_cells {}
set targets [dict create]
set number 0
proc spare_cell {block db name master x y switched} {
  global domain_group new_cells targets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$switched} {
    $domain_group addInst $inst
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict set targets $inst [list $x $y]
  return $inst
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm connect $net
    }
  }
}

# Free-running leaves
# A leaf is a clock net that reaches a register's clock pin through buffers and inverters alone from clk
# (always-on) or from the upper group's gate (the region). Its pins are the places where a fix can tap it.
# A spare clock buffer may hang on any net of that tree that reaches no macro, the nets into the clock gates
# included, whichever is nearest: a macro's clock stays as the tree built it.
set clock_reach [expr {[info exists ::env(SPARE_CLOCK_REACH)] ? round($::env(SPARE_CLOCK_REACH) * 1000) : 0}]
set clock_spread 8000
set clock_buffers 0
set clock_stub [expr {[info exists ::env(SPARE_CLOCK_STUB)] ? round($::env(SPARE_CLOCK_STUB) * 1000) : 0}]
set clock_feeds 0
set leaf_pins [dict create always_on {} switched {}]
proc free_running_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    set macro 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set macro 1
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    lappend found [list $net $leaf $macro]
  }
  return $found
}
proc nearest_pin {pins x y} {
  set best ""
  set best_distance 0
  set best_x 0
  set best_y 0
  foreach entry $pins {
    lassign $entry net pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $pin_x
      set best_y $pin_y
    }
  }
  return [list $best $best_distance $best_x $best_y]
}
set tap_pins [dict create always_on {} switched {}]
if {$clock_reach > 0} {
  set hi_gate ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_hi_gate} [$inst getName]]} {
      set hi_gate $inst
    }
  }
  if {$hi_gate eq ""} {
    utl::error FLW 984 "spares: no clock gate of the upper group (u_hi_gate)"
  }
  foreach {domain root} [list always_on [$block findNet clk] switched [[$hi_gate findITerm GCLK] getNet]] {
    set pins {}
    set taps {}
    foreach entry [free_running_nets $root] {
      lassign $entry net leaf macro
      foreach iterm [$net getITerms] {
        lassign [eco_center [$iterm getInst]] pin_x pin_y
        if {!$macro} {
          lappend taps [list $net $pin_x $pin_y]
        }
        if {$leaf} {
          lappend pins [list $net $pin_x $pin_y]
        }
      }
    }
    dict set leaf_pins $domain $pins
    dict set tap_pins $domain $taps
    puts "spares: [llength $pins] pins on free-running leaves of the $domain clock, [llength $taps] on its tree"
  }
}

global_route -start_incremental
remove_fillers
set tie_nets {}
set kept {}
foreach site $sites {
  lassign $site domain bin_x bin_y
  set switched [expr {$domain eq "switched"}]
  set prefix [expr {$switched ? "u_wg_hi/" : ""}]
  set stem ${prefix}spare_c[format %02d $number]
  set x [expr {$bin_x * $bin + $bin / 2}]
  set y [expr {$bin_y * $bin + $bin / 2}]
  set kinds [concat tielo tiehi $cluster_gates]
  if {[lsearch -exact $flop_sites $site] >= 0} {
    lappend kinds flop icg
  }
  set tie [spare_cell $block $db ${stem}_tielo [dict get $kind_master tielo] $x $y $switched]
  set tie_net [odb::dbNet_create $block ${stem}_lo]
  [$tie findITerm L] connect $tie_net
  lappend tie_nets $tie_net
  foreach kind [lrange $kinds 1 end] {
    set inst [spare_cell $block $db ${stem}_$kind [dict get $kind_master $kind] $x $y $switched]
    if {$kind ne "tiehi"} {
      tie_inputs $inst $tie_net
    }
    if {$kind ni {flop icg}} {
      lappend kept $inst
    }
  }
  lappend kept $tie
  puts "spares: cluster $stem at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) $domain, [llength $kinds] cells"
  if {$clock_reach > 0 && [lsearch -exact $flop_sites $site] >= 0} {
    lassign [nearest_pin [dict get $leaf_pins $domain] $x $y] leaf distance
    if {$distance > $clock_reach - $clock_spread} {
      lassign [nearest_pin [dict get $tap_pins $domain] $x $y] tap tap_distance tap_x tap_y
      set clock_buffer [spare_cell $block $db ${stem}_clkbuf [dict get $kind_master buf4] $x $y $switched]
      set clock_input $tap
      if {$clock_stub > 0 && $tap_distance > $clock_stub} {
        set feed [spare_cell $block $db ${stem}_clkfeed [dict get $kind_master buf4] $tap_x $tap_y $switched]
        [$feed findITerm A] connect $tap
        set clock_input [odb::dbNet_create $block ${stem}_clkin]
        $clock_input setSigType CLOCK
        [$feed findITerm Y] connect $clock_input
        lappend kept $feed
        puts [format "spares: %s at %.1f um from its tap, fed by %s placed at the tap" ${stem}_clkbuf \
          [expr {$tap_distance / 1000.0}] ${stem}_clkfeed]
        incr clock_feeds
      }
      [$clock_buffer findITerm A] connect $clock_input
      set clock_net [odb::dbNet_create $block ${stem}_clk]
      $clock_net setSigType CLOCK
      [$clock_buffer findITerm Y] connect $clock_net
      lappend kept $clock_buffer
      puts [format "spares: %s hung on %s at %.1f um, the nearest free-running leaf (%s) being %.1f um away" \
        ${stem}_clkbuf [$tap getName] [expr {$tap_distance / 1000.0}] [$leaf getName] [expr {$distance / 1000.0}]]
      incr clock_buffers
    }
  }
  incr number
}

if {$clock_reach > 0} {
  puts "spares: $clock_buffers spare clock buffers on the free-running tree, $clock_feeds of them fed at their tap"
}

# Spare clamps
# Six AND cells of the clamps' own kind, beside clamps spread along the region's edge, each with its own
# tie. A fix enables one from the clamps' enable, never from pm_iso_en.
set clamps {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp[./]} [$inst getName]] && [[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R"} {
    lassign [eco_center $inst] x y
    lappend clamps [list $x $y]
  }
}
set clamps [lsort -integer -index 0 $clamps]
set spare_clamps 6
for {set index 0} {$index < $spare_clamps} {incr index} {
  lassign [lindex $clamps [expr {($index * 2 + 1) * [llength $clamps] / (2 * $spare_clamps)}]] x y
  set clamp [spare_cell $block $db spare_clamp_$index AND2x2_ASAP7_75t_R $x $y 0]
  set tie [spare_cell $block $db spare_clamp_${index}_tielo [dict get $kind_master tielo] $x $y 0]
  set tie_net [odb::dbNet_create $block spare_clamp_${index}_lo]
  [$tie findITerm L] connect $tie_net
  tie_inputs $clamp $tie_net
  lappend kept $clamp $tie
  lappend tie_nets $tie_net
  puts "spares: spare_clamp_$index at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Placement
eco_legalize $block $new_cells 30
eco_fence_check $block $new_cells
set farthest 0
foreach inst $new_cells {
  lassign [dict get $targets $inst] x y
  lassign [eco_center $inst] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}
puts "spares: [llength $new_cells] cells placed, $farthest_name farthest from its site at [expr {$farthest / 1000.0}] um"

# Supplies
# The region's spares are on VDD_SW like every other cell of PD_SW.
global_connect
set moved 0
foreach inst $new_cells {
  if {[$inst getGroup] ne "NULL"} {
    set pin [$inst findITerm VDD]
    $pin disconnect
    $pin connect $switched_supply
    incr moved
  }
}
puts "spares: $moved cells of the region on VDD_SW"

# Gates and ties are kept from repair in later rounds; flops and clock gates are not, since a flop that
# must not be touched stops the tree builder.
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Routes
global_route -end_incremental
utl::set_metrics_stage "detailedroute__{}"
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_spares_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_1_spares_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
source [file join $here fill_domain.tcl]
foreach inst $new_cells {
  if {[$inst getGroup] ne "NULL"} {
    set pin [$inst findITerm VDD]
    if {[$pin getNet] ne $switched_supply} {
      utl::error FLW 983 "spares: [$inst getName] is not on VDD_SW after the fill step"
    }
  }
}
check_placement

# With DOMAIN_NAMES set (2.4's settings), the switched domain's cells and nets are named under u_wg_hi.
if {[info exists ::env(DOMAIN_NAMES)] && $::env(DOMAIN_NAMES)} {
  source [file join $here domain_names.tcl]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
