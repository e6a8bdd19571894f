# Placement, clock tree and repair, all modes at once

set here [file dirname [info script]]

source [file join $here grade.sdc]
source [file join $here clocks.sdc]
source [file join $here derates.sdc]
source [file join $here ports_north.sdc]
source [file join $here ports_west.sdc]
source [file join $here ports_east.sdc]
source [file join $here ports_test.sdc]

# Test and scan enables
# Neither net is held by case analysis here, since a constant net gets no slew and repair would leave it
# unbuffered. Its timing is taken from the modes instead, which is the proof of both exceptions below.

# test_mode is a static input. Both functional modes hold it at 0 and scan_shift holds it at 1, so no mode
# times a path from it. Left timed, repair chased its path through the clamp enable to scan_out[17:16]
# (12 ps of budget at the functional period).
set_false_path -from [get_ports test_mode]

# scan_en is held at 0 in both functional modes, and scan_shift times it at 10 ns with a 4 ns input budget.
# No mode times its setup at the functional period, so it gets none here and repair builds its tree for
# slew and load only. Hold stays, since the shift paths' hold is repaired with the functional paths.
set_false_path -setup -from [get_ports scan_en]

# AXI inputs against clk
# scan_shift times every input against clk's mean arrival, which comes before the clock of the AXI
# registers behind the clock gate, so their hold is tighter there than in the functional modes (+7.7 ps at
# FF, against +15 ps elsewhere). The same hold check is added here, without a setup check, so that repair
# sees it.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports -filter "direction == input" s_axi_*]
