# Power grid: always-on VDD, switched VDD_SW over the south way group, common VSS

set block [ord::get_db_block]

# Supply nets
set switched_supply [$block findNet VDD_SW]
if {$switched_supply eq "NULL"} {
  set switched_supply [odb::dbNet_create $block VDD_SW]
}
$switched_supply setSpecial
$switched_supply setSigType POWER

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# add_global_connection -region leaves the region's cells on the first rule's net without a word, so the
# domain's cells, taps and macros are moved to VDD_SW here and counted.
set moved 0
foreach inst [[$block findGroup PD_SW] getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL"} {
    $pin disconnect
    $pin connect $switched_supply
    incr moved
  }
}
puts "pdn: $moved instances on VDD_SW"

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# Straps
# M1 and M2 follow the rows, M5 and M6 as in the platform, M7 at 10.8 um. The M8 and M9 meshes put two or
# three straps of each net under every 16 um bump at a 50 um pitch. Their straps are 2 um wide, the most
# these layers allow, at a 6 um pitch, which leaves the wide-metal spacing of 1 um. With 1.6 um straps at
# 10 um the static drop on VDD and VSS was 2.7% against the 2.4% limit, at cells up to 65 um from the
# nearest bump of their net, so the meshes that spread each bump's current were doubled.
proc domain_grid {name domain} {
  define_pdn_grid -name $name -voltage_domains $domain
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $name -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
  add_pdn_stripe -grid $name -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  # Stock vias here break the V6 and V8 spacing rules.
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch {0.114 0.114}
}
domain_grid core_grid CORE
domain_grid switched_grid PD_SW

# Macros
# Their M4 supply pins are joined by the M5 straps above them.
set core_macros {}
set switched_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getGroup] ne "NULL"} {
      lappend switched_macros [$inst getName]
    } else {
      lappend core_macros [$inst getName]
    }
  }
}
define_pdn_grid -name core_macros -voltage_domains CORE -macro -instances $core_macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid core_macros -layers {M4 M5}
define_pdn_grid -name switched_macros -voltage_domains PD_SW -macro -instances $switched_macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid switched_macros -layers {M4 M5}
