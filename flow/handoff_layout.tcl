# Netlist, DEF and abstract of the final layout

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)

# Taps, fill and decaps have no signal pins, so they stay out of the netlist.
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
write_verilog -remove_cells $physical $out.v

write_def $out.def

# The supplies have no block terminals, so the writer takes their special wiring as the
# VDD, VDD_SW and VSS pins. Every occupied layer is blocked over the whole die.
write_abstract_lef -bloat_occupied_layers $out.lef
