# Functional mode with VDD_SW off and isolation on

set here [file dirname [info script]]

source [file join $here grade.sdc]
source [file join $here clocks.sdc]

# Functional mode: the scan muxes and the clock gates' test enables are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no shift, so the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# The SoC holds isolation on for as long as the switched domain is off.
set_case_analysis 1 [get_ports pm_iso_en]
# The power-down request stays raised until the domain is restored.
set_case_analysis 1 [get_ports pm_sw_off_req]

# The clamps read the registered isolation enable, which holds 1 while the domain is off, so the paths out of
# the unpowered group end at the clamps. The register is found by name, and its output may be Q or QN (the
# kit's scan flop has QN only), so the constant is set on whichever the cell has.
set isolation_register [get_cells -hierarchical -filter "ref_name =~ *DF*" *iso_q*]
foreach pin [get_pins -of_objects $isolation_register -filter "direction == output"] {
  if {[get_property $pin lib_pin_name] eq "QN"} {
    # Isolation on: the inverted output of the isolation enable register is low.
    set_case_analysis 0 $pin
  } else {
    # Isolation on: the isolation enable register holds 1.
    set_case_analysis 1 $pin
  }
}

source [file join $here derates.sdc]
source [file join $here ports_north.sdc]
source [file join $here ports_west.sdc]
source [file join $here ports_east.sdc]
source [file join $here ports_test.sdc]
