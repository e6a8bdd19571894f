include = ["signoff/larkana_uoc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/larkana_uoc.v"
def = "build/final/larkana_uoc.def"
gds = "build/final/larkana_uoc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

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
# The macro's own Liberty gives about 2.9 mW at 1.05 GHz, mostly its clock pin. This brings every macro to at
# least the 4 mW of a tag macro, so the eight data macros of VDD_SW are overstated by about 1.5 mW each.
macro_mw.fakeram7_64x256 = 1.1

# The feed points follow the layout, so the committed copy must be the one the flow last wrote
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/results/asap7/larkana_uoc/base/power_sources.toml"
