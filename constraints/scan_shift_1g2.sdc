# Scan shift of the 1.2 GHz grade, both supplies on, at the 100 MHz of every grade

set speed_grade 1g2
set here [file dirname [info script]]
source [file join $here scan_shift.sdc]
