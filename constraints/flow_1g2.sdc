# Placement, clock tree and repair of the 1.2 GHz grade, all modes at once

set speed_grade 1g2
set here [file dirname [info script]]
source [file join $here flow.sdc]
