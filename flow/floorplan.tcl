# Larkana-UOC floorplan: outline, macro field, switched region and pins

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline
# The die and core are the flow's fixed DIE_AREA and CORE_AREA, set at the RTL freeze. The core height is
# a whole number of rows, 8q + 2 of them, so that the north macros, mirrored, sit on the row grid and on the
# M4 pin tracks with their top edge 0.18 um under the core edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 0.001 || $rows % 8 != 2} {
  utl::error FLW 900 [format "the core height %.3f um is not 8q + 2 rows of %.3f um" $core_height $row_height]
}

# Utilization of the netlist in hand
# Cells are counted with their scan twins, because every flop is swapped after the floorplan and the
# specification's utilization holds for the layout, not for the netlist as read. Taps are estimated at
# one a row end and one every 25 um.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set module_area [dict create west 0.0 east 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu) / $dbu}]
    set scan_area [expr {$scan_area + $area}]
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^u_(lookup|fill|alloc|inval|power|regs)[./]} $name]} {
    dict set module_area west [expr {[dict get $module_area west] + $area}]
  } elseif {![regexp {^u_(wg_lo|wg_hi|clamp)[./]} $name]} {
    dict set module_area east [expr {[dict get $module_area east] + $area}]
  }
}
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set tap_total [expr {$rows * (2 + ceil($core_width / 25.0)) * $tap_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (scan twins %.0f), macros %.0f, taps %.0f; core %.2f x %.2f, die %.2f x %.2f, utilization %.1f%%" \
  $cell_area $scan_area $macro_area $tap_total $core_width $core_height $die_width $die_height $utilization]
if {abs($utilization - $::env(FLOOR_UTILIZATION)) > 1.0} {
  utl::warn FLW 904 [format "utilization %.1f%% is more than a point from the outline's %s%%" \
    $utilization $::env(FLOOR_UTILIZATION)]
}

# Macro field
# Each group is two rows of macros against its core edge. Columns from west to east: the compare channel,
# the tag macro facing it, then two column pairs, each facing a data channel. The pairs are cut by line
# half, not by way: the first channel holds the four half-0 macros (slots 0-3) and the second the four
# half-1 macros, so each channel has its own 256 staging bits and 256 bits of way select, and no data
# bus crosses from one channel to the other over the macros, where only M6 runs horizontally. Ways 0
# and 2 sit in the outer row.
set macro_master [$db findMaster fakeram7_64x256]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
# Columns of a pair stand back to back. The macro's obstructions cover it whole on M1 to M4, so the step
# leaves at least the spacing that such wide shapes need on those layers (72 nm on M4) between two macros.
# A bare rounding to sites left 14 nm.
set macro_gap 0.0
foreach name {M1 M2 M3 M4} {
  set layer [[ord::get_db_tech] findLayer $name]
  set spacing [$layer getSpacing [$macro_master getWidth] [$macro_master getHeight]]
  set macro_gap [expr {max($macro_gap, $spacing / double($dbu))}]
}
set column_step [expr {$site_width * ceil(($macro_width + $macro_gap) / $site_width)}]
set channel_width [expr {$site_width * 270}]
set field_width [expr {3 * $channel_width + 5 * $column_step}]

# West strip and east third share the rest of the width by their cells, at equal density. A grade that
# must keep the macro field and bump sites of an earlier release names that release's strip in sites.
set west_area [dict get $module_area west]
set east_area [dict get $module_area east]
set side_width [expr {$core_width - $field_width}]
if {[info exists ::env(WEST_STRIP_SITES)] && $::env(WEST_STRIP_SITES) ne ""} {
  set west_width [expr {$site_width * $::env(WEST_STRIP_SITES)}]
} else {
  set west_width [expr {$site_width * round($side_width * $west_area / ($west_area + $east_area) / $site_width)}]
}
set field_lx [expr {$core_lx + $west_width}]
set field_ux [expr {$field_lx + $field_width}]
puts [format "floorplan: west strip %.1f um (%.0f um2 of cells), field %.1f um, east %.1f um (%.0f um2)" \
  $west_width $west_area $field_width [expr {$core_ux - $field_ux}] $east_area]
if {$core_ux - $field_ux < 0.25 * $core_width} {
  utl::warn FLW 901 "the east strip is narrower than a quarter of the core"
}

# Rows are counted from the core's lower edge. South macros sit on rows that are multiples of 8 and
# north ones on rows 4 above such a multiple, which puts both orientations' pins on M4 tracks.
set row_pitch_macro [expr {8 * $row_height}]
set rows_per_macro [expr {8 * int(ceil($macro_height / $row_pitch_macro))}]
set south_outer $core_ly
set south_inner [expr {$core_ly + $rows_per_macro * $row_height}]
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set north_outer [expr {$core_ly + ($rows - $macro_rows - ($rows - $macro_rows - 4) % 8) * $row_height}]
set north_inner [expr {$north_outer - $rows_per_macro * $row_height}]
set middle_channel [expr {$north_inner - ($south_inner + $macro_height)}]
puts [format "floorplan: middle channel %.2f um" $middle_channel]
if {$middle_channel < 8.0} {
  utl::warn FLW 902 "the middle channel is under 8 um, too narrow for the clamps"
}

proc group_macro {group pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${group}\[./\]${pattern}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 903 "no macro ${group}/${pattern}"
}

# Pins face west in R0 (south) and MX (north), east in MY (south) and R180 (north).
set columns [list \
  [list [expr {$field_lx + $channel_width}]                        west u_tag         {}] \
  [list [expr {$field_lx + $channel_width + $column_step}]         east u_data_w0_h0  u_data_w1_h0] \
  [list [expr {$field_lx + 2 * $channel_width + 2 * $column_step}] west u_data_w2_h0  u_data_w3_h0] \
  [list [expr {$field_lx + 2 * $channel_width + 3 * $column_step}] east u_data_w0_h1  u_data_w1_h1] \
  [list [expr {$field_lx + 3 * $channel_width + 4 * $column_step}] west u_data_w2_h1  u_data_w3_h1]]
set orientation [dict create \
  south,west R0 south,east MY north,west MX north,east R180]

foreach {group side outer inner} [list u_wg_lo north $north_outer $north_inner u_wg_hi south $south_outer $south_inner] {
  foreach column $columns {
    lassign $column x facing outer_macro inner_macro
    set orient [dict get $orientation $side,$facing]
    foreach {macro y} [list $outer_macro $outer $inner_macro $inner] {
      if {$macro eq ""} {
        continue
      }
      set inst [group_macro $group $macro]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
    }
  }
}

# Switched region
# The fence is the south group's footprint and four rows above its inner macros. Rows are made again with
# a gap around it, so that its rails and the always-on ones never touch.
set region_lx $field_lx
set region_ux [expr {$site_width * ceil(($field_ux - $core_lx) / $site_width) + $core_lx}]
set region_uy [expr {$south_inner + $macro_height + 4 * $row_height}]
set region_uy [expr {$core_ly + $row_height * ceil(($region_uy - $core_ly) / $row_height)}]
create_voltage_domain PD_SW -area [list $region_lx $core_ly $region_ux $region_uy]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $::env(PLACE_SITE) -gap [expr {2 * $row_height}]
source $::env(MAKE_TRACKS)

set region [$block findRegion PD_SW]
$region setRegionType EXCLUSIVE
set domain [$block findGroup PD_SW]
set fenced 0
foreach inst [$block getInsts] {
  if {[in_switched_group [$inst getName]]} {
    $domain addInst $inst
    incr fenced
  }
}
puts [format "floorplan: region PD_SW %.2f %.2f %.2f %.2f holds %d instances" \
  $region_lx $core_ly $region_ux $region_uy $fenced]

# Pins
# Ports go to the edge of the unit that reads or drives them. The AXI port sits above the register
# block in the north-west, and the scan ports on the south edge east of the switched region. A speed grade
# that drops into the place of an earlier release takes that release's pins instead (PINS_TCL).
if {[info exists ::env(PINS_TCL)] && $::env(PINS_TCL) ne ""} {
  source $::env(PINS_TCL)
  puts "floorplan: [llength [get_ports *]] ports, pins from $::env(PINS_TCL)"
} else {
  set west_ports [get_ports {fe_* fl_* dc_*}]
  set east_ports [get_ports {rn_*}]
  set axi_ports [get_ports {s_axi_*}]
  set north_ports [get_ports {pm_* clk rst_n aclk_en}]
  set south_ports [get_ports {scan_* test_mode}]
  set axi_end [expr {min($field_lx + $channel_width, 0.5 * $die_width)}]
  set_io_pin_constraint -pin_names $west_ports -region left:*
  set_io_pin_constraint -pin_names $east_ports -region right:*
  set_io_pin_constraint -pin_names $axi_ports -region [format "top:%.2f-%.2f" $core_lx $axi_end]
  set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" $axi_end $core_ux]
  set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" [expr {$region_ux + 2.0}] $core_ux]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}
