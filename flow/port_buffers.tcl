# Ports without a buffer

# Port buffering passes over outputs whose driver is dont-touch (the clamps of scan_out[17:16]), and
# timing-driven global placement took the buffers of seven AXI write data inputs away again in one run.
# Every port that switches gets a buffer here, before repair, of the cell that the other ports got. A clamp
# is let go for the insertion alone.
set block [ord::get_db_block]

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
  } else {
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  }
  if {[llength $cells] == 1 && [regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
    return [[[lindex $cells 0] getMaster] getName]
  }
  return ""
}

set buffer_cell ""
foreach bterm [$block getBTerms] {
  set buffer_cell [port_buffer_of $bterm]
  if {$buffer_cell ne ""} {
    break
  }
}
if {$buffer_cell eq ""} {
  utl::error FLW 960 "no buffered port to take the buffer cell from"
}

# Clock inputs get their tree, and outputs tied to a constant never switch.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0 || \
    [$bterm getName] in $clock_ports || [port_buffer_of $bterm] ne ""} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set kept {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "port_buffers: [$bterm getName] buffered with $buffer_cell"
  incr added
}
puts "port_buffers: $added ports buffered"
