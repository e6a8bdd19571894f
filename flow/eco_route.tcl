# Routed ECO: setup, hold and slew repair on extracted wires, in place of the density fill step

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Repair
# The fillers come out first, so that new cells find room, and go back once the design is routed again.
# The repair itself is the router's own round (PNR_ECO_REPAIR), with the margins ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN.
remove_fillers
source [file join $here via_rc.tcl]
source $::env(PNR_ECO_REPAIR)

# Switched domain
# New buffers on the domain's nets join it. None of them may then stand outside the fence, nor any
# always-on cell inside it, since legalizing them now would move routed cells.
source [file join $here domain_cells.tcl]
set block [ord::get_db_block]
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set misplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] && \
    [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
  if {$inside != ([$inst getGroup] ne "NULL")} {
    puts "eco_route: [$inst getName] ([$master getName]) is on the wrong side of the fence"
    incr misplaced
  }
}
if {$misplaced > 0} {
  utl::error FLW 940 "$misplaced cells stand on the wrong side of the PD_SW fence after the ECO"
}

# Fill
filler_placement $::env(FILL_CELLS)
source [file join $here fill_domain.tcl]
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
