# Buffers and inverters that the flow adds on the switched domain's nets join its group

# Repair and the clock tree put new cells in no group. A buffer or inverter whose driver or every load is in
# the domain is powered from VDD_SW, so it must sit in the fence. This repeats until no more join, because
# repair builds chains of them.
set block [ord::get_db_block]
set domain [$block findGroup PD_SW]

# Clamps kept as placed
# Repair at the clock tree rebuilt cones of logic through four clamp cells and read the switched domain's
# nets directly, which left those nets unclamped. The clamps are the domain's isolation cells, so none of
# them may be resized, removed or absorbed from here on. The AND cells are already kept from global
# placement on (place_prepare.tcl), and this covers the rest of u_clamp and the cells that repair adds in it.
# With CLAMP_BUFFERS_FREE set (2.4's settings), the buffers in u_clamp stay free: those of the enable's tree
# and the port buffers of scan_out[17:16] after the AND cells. A buffer changes no function, and no rebuild
# can pass a kept AND cell or inverter. In 2.3's layout the port buffer of scan_out[16], kept at BUFx2,
# left the routed repair 3.7 ps short on that port.
set free_buffers [expr {[info exists ::env(CLAMP_BUFFERS_FREE)] && $::env(CLAMP_BUFFERS_FREE)}]
set clamps 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp[./]} [$inst getName]]} {
    if {$free_buffers && [regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr clamps
  }
}
puts "domain_cells: $clamps clamp cells set dont-touch"

proc in_domain {inst domain} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq [$domain getName]}]
}

set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      continue
    }
    set driver_in 0
    set loads 0
    set loads_in 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal] && [in_domain $peer $domain]} {
          set driver_in 1
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          incr loads
          if {[in_domain $peer $domain]} {
            incr loads_in
          }
        }
      }
    }
    if {$driver_in || ($loads > 0 && $loads == $loads_in)} {
      $domain addInst $inst
      incr joined
      set changed 1
    }
  }
}
puts "domain_cells: $joined buffers and inverters joined PD_SW"

# Supplies of the domain's cells
# The flow's global connection puts every new cell on VDD, so after each round the members' VDD pins are
# moved to VDD_SW.
set switched_supply [$block findNet VDD_SW]
set moved 0
foreach inst [$domain getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne $switched_supply} {
    $pin disconnect
    $pin connect $switched_supply
    incr moved
  }
}
puts "domain_cells: $moved instances moved to VDD_SW"
