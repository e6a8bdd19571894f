# Names of the switched domain's cells and nets under u_wg_hi

# The hand-off netlist keeps u_wg_hi as a module that holds every cell on VDD_SW (flow/handoff_netlist.py),
# while the tree, repair and port buffering name their cells and nets at the top. Each such cell on VDD_SW,
# and each net whose every pin is on one, takes the prefix here, so that the netlist, the DEF and the SPEF
# name them alike.
set block [ord::get_db_block]
set switched_supply [$block findNet VDD_SW]

proc on_switched_supply {inst supply} {
  set pin [$inst findITerm VDD]
  return [expr {$pin ne "NULL" && [$pin getNet] eq $supply}]
}

set renamed_cells 0
foreach inst [$block getInsts] {
  if {![string match u_wg_hi/* [$inst getName]] && [on_switched_supply $inst $switched_supply]} {
    $inst rename u_wg_hi/[$inst getName]
    incr renamed_cells
  }
}

set renamed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0 ||
      [string match u_wg_hi/* [$net getName]] || [llength [$net getITerms]] == 0} {
    continue
  }
  set inside 1
  foreach iterm [$net getITerms] {
    if {![on_switched_supply [$iterm getInst] $switched_supply]} {
      set inside 0
      break
    }
  }
  if {$inside} {
    $net rename u_wg_hi/[$net getName]
    incr renamed_nets
  }
}
puts "domain_names: $renamed_cells cells and $renamed_nets nets of VDD_SW take the prefix u_wg_hi/"
