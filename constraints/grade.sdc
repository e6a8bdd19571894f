# Periods and port budgets of the speed grades (ps)

# A grade's own mode files name it in speed_grade before they source the mode. Without it the mode is
# that of release 1.0 and its ECOs, at 1.05 GHz.
if {![info exists speed_grade]} {
  set speed_grade 1g05
}

# Each budget keeps its share of the period: west inputs, the power handshake and the resets 45.2% of clk,
# east ports and west outputs 50.4% of clk, AXI4-Lite 39.9% of aclk.
switch -- $speed_grade {
  1g05 {
    set clk_period 952
    set input_budget 430
    set output_budget 480
    set handshake_budget 430
    set axi_budget 760
  }
  1g2 {
    set clk_period 833
    set input_budget 377
    set output_budget 420
    set handshake_budget 377
    set axi_budget 665
  }
  default {
    error "grade.sdc: no speed grade '$speed_grade'"
  }
}
