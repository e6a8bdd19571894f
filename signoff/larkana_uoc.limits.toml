# Larkana-UOC limits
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

# Functional clocks
[[timing.clock]]
name = "aclk"
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]
modes = ["func", "func_sw_off"]

[[timing.clock]]
name = "clk"
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]
modes = ["func", "func_sw_off"]

# Scan shift clock
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
modes = ["scan_shift"]

# North AXI4-Lite
[[timing.port]]
name = ["s_axi_*"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
modes = ["func", "func_sw_off"]

# North power handshake
[[timing.port]]
name = ["pm_*"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
modes = ["func", "func_sw_off"]

# West fetch, fill and domain commands
[[timing.port]]
name = ["fe_*", "fl_*", "dc_*"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]
modes = ["func", "func_sw_off"]

# East micro-ops and credits
# The credit return is an input from rename; it takes the east side's 480 ps.
[[timing.port]]
name = ["rn_*"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
modes = ["func", "func_sw_off"]

# Resets and AXI clock phase
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]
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

# Outline fixed at the RTL freeze: the frozen netlist at 62% utilization gives a die of 315.09 x 210.06 um.
[[goal]]
figure = "die_area_um2"
max = 66190
