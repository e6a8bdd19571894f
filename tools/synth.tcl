# Synthesis at the slow corner

# Words before -- are settings (top, sdc, out, threads, vt, map_vt) or, in upper case, parameters of the top. The
# sources follow the --.
set settings [dict create vt "RVT LVT" threads 4]
set parameters {}
set files {}
set reading_files 0
foreach word $argv {
  if {$reading_files} {
    lappend files $word
  } elseif {$word eq "--"} {
    set reading_files 1
  } elseif {[regexp {^([A-Z][A-Z0-9_]*)=(.*)$} $word -> name value]} {
    lappend parameters $name=$value
  } elseif {[regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    dict set settings $name $value
  } else {
    error "synth.tcl: cannot read the word '$word'"
  }
}
foreach needed {top sdc out} {
  if {![dict exists $settings $needed]} {
    error "synth.tcl: $needed=... is missing"
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# Libraries at the slow corner
# The layout flow loads the same Vt flavours. With SLVT among them, the share of SLVT cells is held to 35% by
# the summary check after synthesis, not here.
if {[info exists env(FLOW_HOME)]} {
  set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}
foreach vt [dict get $settings vt] {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_64x256.lib

# Cells barred as in the platform, plus every flop without a scan twin, since flops are swapped for SDFH after
# the floorplan and only DFFHQN has one. Scan flops come from that swap, and clock gates only from the RTL.
# A flavour that is read but not in map_vt serves only the kit cells that the RTL instantiates (the clamp
# AND and the clock gate are RVT), so that a grade can be mapped to LVT alone.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
if {[dict exists $settings map_vt]} {
  foreach vt [dict get $settings vt] {
    if {$vt ni [dict get $settings map_vt]} {
      lappend barred *_ASAP7_75t_[string range $vt 0 end-2]
    }
  }
}
set_dont_use $barred
unset_dont_use ICGx1_ASAP7_75t_*

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# The switched way group and its clamps stay modules with the ports of the RTL, so that no logic is shared
# across the power domain's border and the fence can be filled from the instance u_wg_hi. Each instance is
# built where it stands, because the paths from the upper tag macro through the clamps to the allocator are
# among the longest, and the two way groups may then come out as two variants of the module.
set_keep_hierarchy -in_place uoc_way_group uoc_clamp

set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$files
link_design $top

# Clock gates stay where the RTL put them, enabled or not
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Port budgets count from the mean clock arrival at the registers once the tree is built, so the tree's depth
# is not charged to the ports here.
set_layout_estimate -figures {latency 0}

synthesize -stages $out/stages

report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate > $out/$top.estimate.txt
report_checks -path_count 5 > $out/$top.paths.txt
write_netlist $out/$top.v
