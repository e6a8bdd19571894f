# Fill supplies, top mesh and via resistance, ahead of the final report

set here [file dirname [info script]]
source [file join $here fill_domain.tcl]
source [file join $here layer_rc.tcl]
source [file join $here via_rc.tcl]
