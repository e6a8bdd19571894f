# Bumps of the switched domain, and clock latency and skew at the port registers, from a layout database
# Environment: TARGET_DB, TARGET_SDC, TARGET_LIBS, TARGET_BUMPS, and TARGET_SPEF where there is one

set failed 0
proc result {name ok detail} {
  upvar #0 failed failed
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

foreach library $::env(TARGET_LIBS) {
  read_liberty $library
}
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Bumps over the switched region
set region [$block findRegion PD_SW]
if {$region eq "NULL"} {
  result "VDD_SW bumps" 0 "the database has no region PD_SW"
} else {
  set box [lindex [$region getBoundaries] 0]
  set lx [expr {[$box xMin] / $dbu}]
  set ly [expr {[$box yMin] / $dbu}]
  set ux [expr {[$box xMax] / $dbu}]
  set uy [expr {[$box yMax] / $dbu}]
  set sites 0
  set over 0
  set channel [open $::env(TARGET_BUMPS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^#\s+(VDD_SW|VDD|VSS)\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> supply x y] && $supply eq "VDD_SW"} {
      incr sites
      set inside [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
      incr over $inside
      puts [format "  VDD_SW bump at %7.2f %7.2f %s" $x $y [expr {$inside ? "over the region" : "outside the region"}]]
    }
  }
  close $channel
  result "VDD_SW bumps" [expr {$over >= 4}] [format "%d of %d VDD_SW bumps over PD_SW (%.1f %.1f to %.1f %.1f um), at least 4" \
    $over $sites $lx $ly $ux $uy]
}

# Port registers
# Every register reached from an input port, or reaching an output port, without another register between.
# Clock gates and macros are left out.
# The scan ports and test_mode belong to scan shift, so they are left out.
# A database from before the clock tree has ideal clocks, which give no latency or skew to report.
if {[regexp {^[123]_} [file tail $::env(TARGET_DB)]]} {
  puts "no clock tree in [file tail $::env(TARGET_DB)], so latency and skew are not measured"
  puts "[expr {$failed ? "FAIL" : "PASS"}] targets: $failed failed"
  exit [expr {$failed > 0}]
}
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGET_SPEF)] && [file exists $::env(TARGET_SPEF)]} {
  read_spef $::env(TARGET_SPEF)
  puts "parasitics from $::env(TARGET_SPEF)"
} else {
  puts "no parasitics, wires estimated from placement"
}

set skipped {clk scan_en test_mode scan_in* scan_out*}
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

set registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    continue
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [$inst getName] 1
  }
}

set latencies [dict create]
foreach name [dict keys $registers] {
  set clock_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $name]/CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend latencies $clock [list [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] $name]
}

# The sign-off rule for skew at port registers, 5% of the period or 30 ps, is shown for information only.
if {[dict size $latencies] == 0} {
  result "port registers" 0 "none found"
}
dict for {clock entries} $latencies {
  set period [get_property [get_clocks $clock] period]
  set early [lsort -real -index 0 $entries]
  set late [lsort -real -index 1 $entries]
  set first [lindex $late 0]
  set last [lindex $late end]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set derated [expr {[lindex $last 1] - [lindex $early 0 0]}]
  set rule [expr {max(0.05 * $period, 30.0)}]
  puts [format "clock %s, period %.1f ps, %d port registers" $clock $period [llength $entries]]
  puts [format "  insertion delay %.1f to %.1f ps (late), earliest %.1f ps (early)" [lindex $first 1] [lindex $last 1] [lindex $early 0 0]]
  puts [format "  skew %.1f ps between late arrivals, %.1f ps with the derates" $skew $derated]
  puts [format "  shortest %s, longest %s" [lindex $first 2] [lindex $last 2]]
  puts [format "  information: %s the %.1f ps rule (5%% of the period, at least 30 ps)" \
    [expr {$skew <= $rule ? "within" : "beyond"}] $rule]
}

puts "[expr {$failed ? "FAIL" : "PASS"}] targets: $failed failed"
exit [expr {$failed > 0}]
