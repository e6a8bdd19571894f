# Netlist, DEF and switched-domain cell list of one layout database (LAYOUT_DB, LAYOUT_OUT)

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out $::env(LAYOUT_OUT)

# Taps, fill and decaps have no signal pins and no function, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
write_def $out/layout.def

# Cells of the switched domain: members of the fence group, or cells on the VDD_SW supply
set channel [open $out/domain_cells.txt w]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set supply [$inst findITerm VDD]
  set member [expr {$group ne "NULL" && [$group getName] eq "PD_SW"}]
  if {$supply ne "NULL" && [$supply getNet] ne "NULL" && [[$supply getNet] getName] eq "VDD_SW"} {
    set member 1
  }
  if {$member && [[$inst getMaster] getName] ni $physical} {
    puts $channel [$inst getName]
  }
}
close $channel
