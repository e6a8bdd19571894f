# Larkana-UOC limits, 1.2 GHz speed grade with recovered area
# The block of release 2.2 with the same RTL, the same outline, pins, supply, layer, test and timing rules,
# its standard-cell area cut by the hold repair that the design does not need, and its logic power kept.
# The port budgets keep their share of the period: west inputs 45.2%, east outputs 50.4%, AXI4-Lite 39.9%
# of its clock, the power handshake 45.2%.
kind = "block"
kit = "asap7"

# Twice the planned 82,000 cells, since synthesis settings alone move the count by half.
cells = 164000

[limits]
# 3% at 1.25 times the peak workload's power is 2.4% at the workload's own power, since static drop is linear in current.
ir_drop_pct = 2.4

# Signal and supply layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks: core at 1.2 GHz, AXI4-Lite at 600 MHz, divided from it and synchronous
[[timing.clock]]
name = "aclk"
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]
modes = ["func", "func_sw_off"]

[[timing.clock]]
name = "clk"
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]
modes = ["func", "func_sw_off"]

# Scan shift clock, 100 MHz as in every grade
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
modes = ["scan_shift"]

# North AXI4-Lite: 760 ps of 1,904 in the 1.05 GHz grade
[[timing.port]]
name = ["s_axi_*"]
input_ns = [0.0, 0.665]
output_ns = [0.0, 0.665]
modes = ["func", "func_sw_off"]

# North power handshake: 430 ps of 952
[[timing.port]]
name = ["pm_*"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
modes = ["func", "func_sw_off"]

# West fetch, fill and domain commands: 430 ps in and 480 ps out of 952
[[timing.port]]
name = ["fe_*", "fl_*", "dc_*"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.420]
modes = ["func", "func_sw_off"]

# East micro-ops and credits
# The credit return is an input from rename; it takes the east side's share.
[[timing.port]]
name = ["rn_*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
modes = ["func", "func_sw_off"]

# Resets and AXI clock phase
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.420]
modes = ["func", "func_sw_off"]

# Scan shift ports
[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["scan_shift"]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Hit throughput from the workload run
[[goal]]
figure = "bench_hit_uops_per_cycle"
min = 8.0

# The outline of release 1.0, so that the grade drops into the same place in the core: 315.09 x 210.06 um.
[[goal]]
figure = "die_area_um2"
max = 66190

[[goal]]
figure = "die_width_um"
min = 315.085
max = 315.095

[[goal]]
figure = "die_height_um"
min = 210.055
max = 210.065

# Macro power for the drop: 2.5 mW a data macro and 4 mW a tag macro at 1.05 GHz, all active, are 2.86 and
# 4.57 mW at 1.2 GHz for the same energy per access. Data and tag macros share one master, so each of the 18
# carries the tag figure.
[[goal]]
figure = "macro_power_mw"
min = 82.28

# Power of the logic and its clock tree on the peak workload, all but the macros: 19.18 mW in release 2.2,
# kept within about 4% of it.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.0

# Standard-cell area, macros excluded: 12,718.3 um2 in release 2.2, of which at least 1,685 um2 are hold
# buffers. The goal takes 5.6% of the area, about 43% of that hold repair.
[[goal]]
figure = "cell_area_um2"
max = 12000
