# Placement, clock tree and repair, all modes at once

set here [file dirname [info script]]

# scan_en and test_mode are left free, so that repair sees the shift paths at the functional period and
# fixes their hold together with the functional paths.
source [file join $here clocks.sdc]
source [file join $here derates.sdc]
source [file join $here ports_north.sdc]
source [file join $here ports_west.sdc]
source [file join $here ports_east.sdc]
source [file join $here ports_test.sdc]
