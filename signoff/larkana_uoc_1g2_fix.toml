# Release 2.4: release 2.3's flow on 2.2's RTL with the order fix, at the 1.2 GHz grade
include = ["signoff/larkana_uoc_1g2_ar.limits.toml", "signoff/power_sources.toml"]
design = "$design"

# The copy of 2.2's sources with the order fix, whose design description runs the bench at the grade's period
[vars]
design = "build/fix/design.json"
synth = "build/fix/synth/larkana_uoc.v"
layout = "build/fix/final"

[files]
synth = "$synth"
def = "$layout/larkana_uoc.def"
gds = "$layout/larkana_uoc.gds"

# The grid is that of 2.0 and 2.1, whose feed points must still be those of 1.0 and 1.1.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/results/asap7/larkana_uoc/fix/power_sources.toml"

# 2.4 drops into the place of 2.2: its pins, their order and the outline are 2.2's. Every cell is placed
# anew, so placement and the clock tree are not kept.
[frozen]
start = "build/lp/final/larkana_uoc.def"
keep = ["pins", "pin_order", "outline"]

# Modes at the grade's periods and budgets
[[mode]]
name = "func"
sdc = ["constraints/func_1g2.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off_1g2.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift_1g2.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low; flops are swapped for scan flops and stitched into chains after placement"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# As in 2.0: the macro's own Liberty gives about 3.4 mW at 1.2 GHz, and this brings every macro to at least
# the 4.57 mW of a tag macro at this clock.
macro_mw.fakeram7_64x256 = 1.3

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word-addressed and no writable field reaches above bit 9, so the protection bits, address bits 1:0, write data bits 31:10 and strobes 3:2 carry nothing the register map uses"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register unit answers only OKAY and SLVERR, so bit 0 of each response is 0"
