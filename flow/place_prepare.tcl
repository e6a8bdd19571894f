# Clamps kept as synthesized, ahead of timing-driven global placement

# That placement resizes cells as it goes, and took 16 of the 530 clamps to other AND2 sizes and Vts in one
# run. The clamps are the switched domain's isolation cells, which the power intent names by cell, so they
# are set dont-touch before it. The step's port buffering then passes over scan_out[17:16], whose drivers
# are clamps, and port_buffers.tcl buffers those two.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp[./]g_bit.*[./]u_cell[./]} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place_prepare: $kept clamp cells set dont-touch"
