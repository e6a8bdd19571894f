# Taps and end caps, then a tap in every row piece that tapcell left without one

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tapcell can leave row pieces under 14 um beside macros without a tap. Any such piece gets one at its west
# end, which is enough because no piece that short is farther than the 30 um that a tap serves.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered || [$box dx] < [$tap_master getWidth]} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] $y
  $tap setPlacementStatus LOCKED
  incr added
}
puts "tapcell: $added taps added in short row pieces"

# Taps inside the switched region belong to its domain, like every other cell there.
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set domain [$block findGroup PD_SW]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
    $domain addInst $inst
  }
}
