# Functional mode of the 1.2 GHz grade, both supplies on

set speed_grade 1g2
set here [file dirname [info script]]
source [file join $here func.sdc]
