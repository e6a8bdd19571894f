#!/usr/bin/env tclsh
# Cell count and Vt mix of a synthesized netlist, held to the project's bounds
# tclsh checks/synth_summary.tcl NETLIST TOP MAX_CELLS MAX_SLVT_PERCENT

if {[llength $argv] != 4} {
  puts stderr "usage: synth_summary.tcl NETLIST TOP MAX_CELLS MAX_SLVT_PERCENT"
  exit 2
}
lassign $argv netlist top max_cells max_slvt

# Instances of each module
# An instance statement starts a line with a master name, then an instance name (plain or escaped) and an
# opening parenthesis.
set module ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
    set module $name
    set instances($module) {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
    if {$master ni {input output inout wire reg assign}} {
      dict incr instances($module) $master
    }
  }
}
close $channel
if {![info exists instances($top)]} {
  puts stderr "synth_summary: no module $top in $netlist"
  exit 1
}

# Leaf cells of the whole design, with kept modules counted once per instance
proc expand {module factor} {
  global instances cells
  dict for {master count} $instances($module) {
    if {[info exists instances($master)]} {
      expand $master [expr {$factor * $count}]
    } else {
      dict incr cells $master [expr {$factor * $count}]
    }
  }
}
set cells {}
expand $top 1

set total 0
set buffers 0
set ties 0
set slvt 0
set registers 0
set macros 0
dict for {master count} $cells {
  incr total $count
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers $count
  }
  if {[regexp {^TIE} $master]} {
    incr ties $count
  }
  if {[regexp {_SL$} $master]} {
    incr slvt $count
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr registers $count
  }
  if {[regexp {^fakeram} $master]} {
    incr macros $count
  }
}
set logic [expr {$total - $buffers - $ties}]
set slvt_percent [expr {$total ? 100.0 * $slvt / $total : 0.0}]

puts [format "%-28s %8d" "cells" $total]
puts [format "%-28s %8d" "cells without buffers, ties" $logic]
puts [format "%-28s %8d" "registers" $registers]
puts [format "%-28s %8d" "macros" $macros]
puts [format "%-28s %8d" "SLVT cells" $slvt]
puts [format "%-28s %8.1f" "SLVT share (%)" $slvt_percent]

set failed 0
if {$total > $max_cells} {
  puts "FAIL: $total cells, more than $max_cells"
  set failed 1
}
if {$slvt_percent > $max_slvt} {
  puts [format "FAIL: SLVT share %.1f%%, more than %s%%" $slvt_percent $max_slvt]
  set failed 1
}
if {$total == 0 || $macros == 0} {
  puts "FAIL: the netlist holds no cells or no macros"
  set failed 1
}
exit $failed
