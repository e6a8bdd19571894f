# Scan shift, both supplies on

set here [file dirname [info script]]

source [file join $here clocks_shift.sdc]

# Test mode opens both clock gates and keeps the clamps transparent for the switched group's chains.
set_case_analysis 1 [get_ports test_mode]
# Isolation stays off while shifting, since both supplies are on.
set_case_analysis 0 [get_ports pm_iso_en]

source [file join $here derates.sdc]
source [file join $here ports_shift.sdc]
