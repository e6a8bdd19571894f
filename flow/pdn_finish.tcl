# Grid completion: VSS joined across the region's border, connectivity, bump sites

# VSS bridges

# Each domain's grid stops short of the other's, which leaves the region's VSS as an island. Where an M8
# VSS strap outside meets one inside on the same track, the gap between them is filled. Nothing else lies
# on that track, because both grids put VSS there.
set block [ord::get_db_block]
set ground [$block findNet VSS]
set layer [[ord::get_db_tech] findLayer M8]
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set region_lx [$region_box xMin]
set region_ux [$region_box xMax]

set inside [dict create]
set outside [dict create]
set swire ""
foreach wire [$ground getSWires] {
  set swire $wire
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer} {
      continue
    }
    set track [list [$box yMin] [$box yMax]]
    if {[$box xMin] >= $region_lx && [$box xMax] <= $region_ux} {
      dict lappend inside $track [list [$box xMin] [$box xMax]]
    } else {
      dict lappend outside $track [list [$box xMin] [$box xMax]]
    }
  }
}

# Each grid stops short of the border by less than 10 um, so only gaps under that are bridged.
set dbu [$block getDbUnitsPerMicron]
set longest_bridge [expr {round(10.0 * $dbu)}]
set bridges 0
dict for {track spans} $inside {
  if {![dict exists $outside $track]} {
    continue
  }
  lassign $track y_low y_high
  foreach span $spans {
    lassign $span inner_lx inner_ux
    foreach other [dict get $outside $track] {
      lassign $other outer_lx outer_ux
      if {$outer_ux <= $inner_lx && $inner_lx - $outer_ux < $longest_bridge} {
        odb::dbSBox_create $swire $layer $outer_ux $y_low $inner_lx $y_high STRIPE
        incr bridges
      }
      if {$outer_lx >= $inner_ux && $outer_lx - $inner_ux < $longest_bridge} {
        odb::dbSBox_create $swire $layer $inner_ux $y_low $outer_lx $y_high STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn: $bridges M8 bridges join the VSS grids"
if {$bridges == 0} {
  utl::error FLW 920 "no VSS strap crosses the switched region's border"
}

foreach supply {VDD VDD_SW VSS} {
  check_power_grid -net $supply -floorplanning -dont_require_terminals
}

# Bump sites
# Bumps stand on a 50 um grid placed so that the region holds four by two whole 16 um pads. Six of those
# eight go to VDD_SW and the two middle ones to VSS; elsewhere VDD and VSS alternate. Each bump is fed at
# points 4 um apart along every M9 strap of its net under the pad, since a single point per bump
# overstates the drop in the thin M9.
set pitch 50.0
set pad 16.0
set region_ly [$region_box yMin]
set region_uy [$region_box yMax]
set grid_x [expr {$region_lx / double($dbu) + (($region_ux - $region_lx) / double($dbu) - 3 * $pitch) / 2}]
set grid_y [expr {$region_ly / double($dbu) + (($region_uy - $region_ly) / double($dbu) - $pitch) / 2}]
set die [$block getDieArea]
set first_x [expr {$grid_x - $pitch * floor(($grid_x - $pad / 2) / $pitch)}]
set first_y [expr {$grid_y - $pitch * floor(($grid_y - $pad / 2) / $pitch)}]
set m9 [[ord::get_db_tech] findLayer M9]

set sources [dict create VDD {} VDD_SW {} VSS {}]
set sites [dict create VDD 0 VDD_SW 0 VSS 0]
set site_list {}
for {set x $first_x} {$x + $pad / 2 <= [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
  for {set y $first_y} {$y + $pad / 2 <= [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    set column [expr {round(($x - $grid_x) / $pitch)}]
    set row [expr {round(($y - $grid_y) / $pitch)}]
    if {$column >= 0 && $column <= 3 && $row >= 0 && $row <= 1} {
      set supply [expr {($column == 1 && $row == 1) || ($column == 2 && $row == 0) ? "VSS" : "VDD_SW"}]
    } else {
      set supply [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    }
    set points {}
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach offset {-6 -2 2 6} {
          set point_y [expr {$y + $offset}]
          if {$point_y * $dbu >= [$box yMin] && $point_y * $dbu <= [$box yMax]} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    dict lappend sources $supply {*}$points
    dict incr sites $supply
    lappend site_list [format "# %-6s %7.2f %7.2f" $supply $x $y]
  }
}
puts "pdn: bump sites [dict get $sites VDD] VDD, [dict get $sites VDD_SW] VDD_SW, [dict get $sites VSS] VSS"
if {[dict get $sites VDD_SW] < 4} {
  utl::error FLW 921 "fewer than four VDD_SW bumps over the region"
}
set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# Written by the layout flow's grid step (flow/pdn_finish.tcl): bump sites (supply, x, y in um),"
puts $file "# then their feed points, which sign-off takes as the supplies' sources"
puts $file [join $site_list "\n"]
puts $file "\[power\]"
dict for {supply points} $sources {
  puts $file "sources.$supply = \[[join $points {, }]\]"
}
close $file
