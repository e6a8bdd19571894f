# Port buffers and the switched domain's cells, ahead of repair at placement

set here [file dirname [info script]]
source [file join $here port_buffers.tcl]
source [file join $here domain_cells.tcl]
