# Placed design against the floorplan and scan targets (openroad -exit, CHECK_DEF and CHECK_CONFIG set)

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_64x256.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc result {name ok detail} {
  upvar passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Settings of the flow
# A settings file may include another of its folder first, as a grade's settings include the base's.
proc read_settings {path settings} {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name]} {
      set settings [read_settings [file join [file dirname $path] $name] $settings]
    } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG) [dict create]]
foreach {key expected} {FLOOR_UTILIZATION 62 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7
                         SCAN_CHAINS_ON 16 SCAN_CHAINS_SWITCHED 2} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  result "setting $key" [expr {$value eq $expected}] "$value, expected $expected"
}

# Outline and utilization
# The core is sized for 62% with the scan flops and taps. Placement adds port and repair buffers, so the
# placed figure may stand up to 3 points higher, and 1 lower for the snapping of rows.
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
result "die ratio" [expr {abs($ratio - 1.5) <= 0.01}] [format "%.3f:1 (%.2f x %.2f um)" $ratio [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.2f [expr {$value / $dbu}]}]
set frozen [expr {[dict exists $settings DIE_AREA] ? [lmap value [dict get $settings DIE_AREA] {format %.2f $value}] : "unset"}]
result "outline" [expr {$outline eq $frozen}] "die $outline, flow setting DIE_AREA $frozen"

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
# A release whose synthesized area no longer fills 62% of the fixed outline names its own lower bound
# (CHECK_UTIL_MIN), derived from its own synthesized area; the upper bound stays.
if {[info exists ::env(CHECK_UTIL_MIN)] && $::env(CHECK_UTIL_MIN) ne ""} {
  set lowest $::env(CHECK_UTIL_MIN)
  result "utilization" [expr {$utilization >= $lowest && $utilization <= 65.0}] \
    [format "%.1f%% of the core, band %.1f to 65.0 from the synthesized area" $utilization $lowest]
} else {
  result "utilization" [expr {$utilization >= 61.0 && $utilization <= 65.0}] [format "%.1f%% of the core, target 62" $utilization]
}

# Macros: orientation and channels
# Tag macros face west. Half 0 and half 1 each fill a column pair, ways 0 and 1 facing east and ways 2 and
# 3 west. Each pin edge must look into a channel at least 5 um wide and inside the core, never onto another
# macro or the core edge.
set channel [expr {5.0 * $dbu}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set facing [expr {$orient in {R0 MX} ? "west" : "east"}]
  if {[regexp {u_data_w(\d)} $name -> way]} {
    set expected [expr {$way < 2 ? "east" : "west"}]
  } else {
    set expected west
  }
  if {$facing eq "west"} {
    set strip [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $strip lx ly ux uy
  set open [expr {$lx >= [$core xMin] && $ux <= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $ux && [$other_box xMax] > $lx && [$other_box yMin] < $uy && [$other_box yMax] > $ly} {
      set open 0
    }
  }
  result "macro $name" [expr {$facing eq $expected && $open}] "$orient, pins $facing (expected $expected), channel [expr {$open ? "open" : "blocked"}]"
}

# Keep-outs around the macros: 2 um beside them, 1 um above and below
set halo_x [expr {2.0 * $dbu - 1}]
set halo_y [expr {1.0 * $dbu - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - $halo_x}]
  set ux [expr {[$box xMax] + $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set uy [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $ux && [$cell_box xMax] > $lx && [$cell_box yMin] < $uy && [$cell_box yMax] > $ly} {
      incr intruders
    }
  }
}
result "macro keep-outs" [expr {$intruders == 0}] "$intruders cells inside them"

# Switched region
set region [$block findRegion PD_SW]
set group [$block findGroup PD_SW]
if {$region eq "NULL" || $group eq "NULL"} {
  result "region PD_SW" 0 "missing"
} else {
  set region_box [lindex [$region getBoundaries] 0]
  result "region PD_SW" [expr {[$region getRegionType] eq "EXCLUSIVE"}] [format "%s, %.1f x %.1f um" [$region getRegionType] \
    [expr {[$region_box getDX] / $dbu}] [expr {[$region_box getDY] / $dbu}]]
  set missing 0
  set strays 0
  set outside 0
  foreach inst [$block getInsts] {
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_SW"}]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
                      [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
    set overlaps [expr {[$box xMin] < [$region_box xMax] && [$box xMax] > [$region_box xMin] &&
                        [$box yMin] < [$region_box yMax] && [$box yMax] > [$region_box yMin]}]
    if {[regexp {^u_wg_hi[./]} [$inst getName]] && !$member} {
      incr missing
    }
    if {$member && !$inside} {
      incr outside
    }
    if {!$member && $overlaps} {
      incr strays
    }
  }
  result "fence members" [expr {$missing == 0 && $outside == 0}] "$missing u_wg_hi instances not in PD_SW, $outside members outside the region"
  result "fence strays" [expr {$strays == 0}] "$strays other instances inside the region"

  # Supplies: members on VDD_SW, every other cell on VDD
  set wrong_supply 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_SW"}]
    set expected [expr {$member ? "VDD_SW" : "VDD"}]
    if {[[$pin getNet] getName] ne $expected} {
      incr wrong_supply
    }
  }
  result "fence supply" [expr {$wrong_supply == 0}] "$wrong_supply cells on the other domain's supply"
}

# Pins by side
set die_lx [$die xMin]
set die_ux [$die xMax]
set die_ly [$die yMin]
set die_uy [$die yMax]
set wrong {}
set high {}
set max_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[regexp {^(fe_|fl_|dc_)} $name]} {
    set ok [expr {[$box xMin] == $die_lx}]
  } elseif {[regexp {^rn_} $name]} {
    set ok [expr {[$box xMax] == $die_ux}]
  } elseif {[regexp {^(s_axi_|pm_|clk$|rst_n$|aclk_en$)} $name]} {
    set ok [expr {[$box yMax] == $die_uy}]
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set ok [expr {[$box yMin] == $die_ly && ($region eq "NULL" || [$box xMin] >= [$region_box xMax])}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong $name
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high $name
      }
    }
  }
}
result "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"
result "pin layers" [expr {[llength $high] == 0}] "[llength $high] ports above M7"

# Scan chains
# Each chain is followed from its scan_in port through SI and QN, past repair buffers and inverters, to
# its scan_out port.
# The two switched chains end on a clamp cell, whose output is their port.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs, clamp inputs and output ports reached from a net, through buffers and inverters
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^u_clamp[./]} [$inst getName]] && [string match AND2* $master] && $pin eq "A"} {
      lappend found [list clamp $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[reached $next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 18} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set switched_chain [expr {$chain >= 16}]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set foreign 0
  set ending "open"
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set next [lsort -unique [reached $net]]
    set flops [lsearch -all -inline -index 0 $next flop]
    set clamps [lsearch -all -inline -index 0 $next clamp]
    set ports {}
    foreach entry [lsearch -all -inline -index 0 $next port] {
      if {[string match scan_out* [[lindex $entry 1] getName]]} {
        lappend ports $entry
      }
    }
    if {[llength $flops] == 1 && [llength $clamps] == 0} {
      set inst [lindex $flops 0 1]
      incr length
      if {[regexp {^u_wg_hi[./]} [$inst getName]] != $switched_chain} {
        incr foreign
      }
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $clamps] == 1} {
      set ports {}
      foreach entry [lsearch -all -inline -index 0 [reached [output_net [lindex $clamps 0 1]]] port] {
        if {[string match scan_out* [[lindex $entry 1] getName]]} {
          lappend ports $entry
        }
      }
      set ending [expr {[llength $ports] == 1 ? "clamp to [[lindex $ports 0 1] getName]" : "clamp"}]
      break
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set ending [[lindex $ports 0 1] getName]
      break
    } else {
      set ending "forks"
      break
    }
  }
  set expected_end [expr {$switched_chain ? "clamp to scan_out\[$chain\]" : "scan_out\[$chain\]"}]
  set chained [expr {$chained + $length}]
  lappend lengths $length
  result "scan chain $chain" [expr {$ending eq $expected_end && $foreign == 0 && $length > 0}] \
    "$length flops, [expr {$switched_chain ? "VDD_SW" : "always-on"}], $foreign from the other domain, ends at $ending"
}
set always_on [lrange $lengths 0 15]
set spread [expr {[tcl::mathfunc::max {*}$always_on] - [tcl::mathfunc::min {*}$always_on]}]
result "scan coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the 18 chains"
result "scan balance" [expr {$spread <= 2}] "always-on chains differ by $spread flops"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
