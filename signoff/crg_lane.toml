# Ingress lane partition
include = "signoff/crg_lane.limits.toml"
design = "designs/crg_lane.json"

# the routed database; -D database=place judges the placed one while the flow is not through
[vars]
database = "final"

[files]
synth = "build/crg_lane/synth.v"
odb = "build/crg_lane/$database.odb"
gds = "build/crg_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crg_lane.shift.sdc"]

# lane port budgets, split from the top's as constraints/crg_lane.budgets.sdc explains

# ingress beat from the top's pins, which reaches the lane up to 20 ps before the lane's mean arrival at FF
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [-0.020, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# core reset from the top's second reset stage
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# verdicts, residues and events to top registers
[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsd_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test inputs and chains from and to the top's north pins
[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# drivers and loads of the clock port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# context macro
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/views/fakeregfile_64x64_SS.lib", typical = "build/views/fakeregfile_64x64_TT.lib", fast = "build/views/fakeregfile_64x64_FF.lib" }
model = ["sim/models/fakeregfile_64x64.v"]

# slot store macros of the top, simulated around the lane
[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# The chip feeds the block on its M9 straps at points 40 um apart. In the lane these are the strap centres
# nearest to x = 20 and 60 um, at mid-height of the 86.83 x 35.64 um outline. A new outline moves them.
[power]
sources.VDD = [["M9", 20.9, 17.82], ["M9", 58.7, 17.82]]
sources.VSS = [["M9", 18.2, 17.82], ["M9", 61.4, 17.82]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
