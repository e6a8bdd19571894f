# Placement, clock tree and repair, all modes at once

set here [file dirname [info script]]

# scan_en is left free, so that repair sees the shift paths at the functional period and fixes their hold
# together with the functional paths.
source [file join $here clocks.sdc]
source [file join $here derates.sdc]
source [file join $here ports_north.sdc]
source [file join $here ports_west.sdc]
source [file join $here ports_east.sdc]
source [file join $here ports_test.sdc]

# test_mode is held at 0, as in both functional modes. Left free, repair chased its path through the clamp
# enable to scan_out[17:16] (12 ps of budget at the functional period), which no mode times: the functional
# modes hold it at 0 and scan_shift holds it at 1 with a 10 ns clock.
set_case_analysis 0 [get_ports test_mode]
