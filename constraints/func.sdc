# Functional mode, both supplies on

set here [file dirname [info script]]

source [file join $here grade.sdc]
source [file join $here clocks.sdc]

# Functional mode: the scan muxes and the clock gates' test enables are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no shift, so the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join $here derates.sdc]
source [file join $here ports_north.sdc]
source [file join $here ports_west.sdc]
source [file join $here ports_east.sdc]
source [file join $here ports_test.sdc]
