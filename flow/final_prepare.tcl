# Fill supplies and top mesh resistance, ahead of the final report

set here [file dirname [info script]]
source [file join $here fill_domain.tcl]
source [file join $here layer_rc.tcl]
