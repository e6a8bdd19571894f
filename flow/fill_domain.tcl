# Fillers and decaps in the switched region join its domain

# The fill step's global connection puts every filler and decap on VDD, but in the fence the rails are
# VDD_SW. Those that stand in the region join PD_SW and move to VDD_SW here. The fill step runs its own hook
# only after it has saved the database, so this is run ahead of the final report and by the routed ECO.
set block [ord::get_db_block]
set domain [$block findGroup PD_SW]
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set switched_supply [$block findNet VDD_SW]

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [$region_box xMin] || $x >= [$region_box xMax] || $y < [$region_box yMin] || $y >= [$region_box yMax]} {
    continue
  }
  $domain addInst $inst
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL"} {
    $pin disconnect
    $pin connect $switched_supply
  }
  incr joined
}
puts "fill_domain: $joined fillers and decaps joined PD_SW on VDD_SW"
global_connect
