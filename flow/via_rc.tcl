# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so extraction leaves every via at zero and long
# nets with many vias read faster than at sign-off, which counts each cut. The platform's estimate figures
# (its set_layer_rc -via lines, in kilohm) are put on the cut layers, in ohm, before the routed repair and
# the final extraction. They stay in the databases written after, which no later step reads them from.
set via_rc_layers {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohm]} {
    set cut [[ord::get_db_tech] findLayer $name]
    if {$cut eq "NULL"} {
      utl::error FLW 950 "the platform names via layer $name, which the technology does not have"
    }
    $cut setResistance [expr {1000.0 * $kilohm}]
    lappend via_rc_layers $name
  }
}
close $rc_file
if {[llength $via_rc_layers] == 0} {
  utl::error FLW 951 "no via resistance found in the platform's setRC.tcl"
}
puts "via_rc: resistance set on [join $via_rc_layers {, }]"
