# Veena-CRG top level
include = "signoff/veena_crg.limits.toml"
design = "design.json"

# the top times and simulates about 75,000 cells with four lane models
patience = 3

# the routed database; -D database=place judges the placed one while the flow is not through
[vars]
database = "final"
# the routed lane's views; -D lane_views=build/crg_lane takes the placed lane's abstract before the lane is routed
lane_views = "build/crg_lane/views"

[files]
synth = "build/veena_crg/synth.v"
odb = "build/veena_crg/$database.odb"
gds = "build/veena_crg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/veena_crg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veena_crg.shift.sdc"]

# budgets of the ports that the specification leaves to the block: half the period for the resets, 100 ps for the
# test ports, which are static in functional operation
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# context macro, inside each lane
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/views/fakeregfile_64x64_SS.lib", typical = "build/views/fakeregfile_64x64_TT.lib", fast = "build/views/fakeregfile_64x64_FF.lib" }
model = ["sim/models/fakeregfile_64x64.v"]

# slot store macros
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { slow = "build/views/fakeram7_256x34_SS.lib", typical = "build/views/fakeram7_256x34_TT.lib", fast = "build/views/fakeram7_256x34_FF.lib" }
model = ["sim/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "build/views/fakeram_256x64_SS.lib", typical = "build/views/fakeram_256x64_TT.lib", fast = "build/views/fakeram_256x64_FF.lib" }
model = ["sim/models/fakeram_256x64.v"]

# hardened ingress lane, placed four times
[[macro]]
name = "crg_lane"
lef = "$lane_views/crg_lane.lef"
gds = "build/crg_lane/final.gds"
lib = { slow = "$lane_views/crg_lane_SS.lib", typical = "$lane_views/crg_lane_TT.lib", fast = "$lane_views/crg_lane_FF.lib" }
report = "build/signoff/crg_lane/report.json"

# The chip feeds the block on its M9 straps at points 40 um apart in both directions. These are the strap
# centres nearest to x = 20, 60, ... 300 um at y = 20, 60, 100 and 140 um, outside the notch, printed by
# scripts/power_sources.tcl from the power grid of the 313.20 x 156.60 um outline. The straps are anchored at
# the lanes, so the points move only when the lane column or the strap pitch moves.
[power]
sources.VDD = [
  ["M9", 21.98, 20.0], ["M9", 59.78, 20.0], ["M9", 97.58, 20.0], ["M9", 140.78, 20.0],
  ["M9", 178.58, 20.0], ["M9", 221.78, 20.0], ["M9", 259.58, 20.0], ["M9", 297.38, 20.0],
  ["M9", 21.98, 60.0], ["M9", 59.78, 60.0], ["M9", 97.58, 60.0], ["M9", 140.78, 60.0],
  ["M9", 178.58, 60.0], ["M9", 221.78, 60.0], ["M9", 259.58, 60.0], ["M9", 297.38, 60.0],
  ["M9", 21.98, 100.0], ["M9", 59.78, 100.0], ["M9", 97.58, 100.0], ["M9", 140.78, 100.0],
  ["M9", 21.98, 140.0], ["M9", 59.78, 140.0], ["M9", 97.58, 140.0], ["M9", 140.78, 140.0],
]
sources.VSS = [
  ["M9", 19.28, 20.0], ["M9", 62.48, 20.0], ["M9", 100.28, 20.0], ["M9", 138.08, 20.0],
  ["M9", 181.28, 20.0], ["M9", 219.08, 20.0], ["M9", 262.28, 20.0], ["M9", 300.08, 20.0],
  ["M9", 19.28, 60.0], ["M9", 62.48, 60.0], ["M9", 100.28, 60.0], ["M9", 138.08, 60.0],
  ["M9", 181.28, 60.0], ["M9", 219.08, 60.0], ["M9", 262.28, 60.0], ["M9", 300.08, 60.0],
  ["M9", 19.28, 100.0], ["M9", 62.48, 100.0], ["M9", 100.28, 100.0], ["M9", 138.08, 100.0],
  ["M9", 19.28, 140.0], ["M9", 62.48, 140.0], ["M9", 100.28, 140.0], ["M9", 138.08, 140.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_crossing.req_reg"]
reason = "the ring side's request level, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["*u_core_crossing.ack_reg"]
reason = "the core side's acknowledge level, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_frame.request_write_reg", "*u_ring_frame.request_address*_reg", "*u_ring_frame.request_data[0]_reg"]
reason = "request fields held while the request is high, loaded by the core side only after its request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*u_core_crossing.error_reg", "*u_core_crossing.read_data*_reg"]
reason = "answer held while the acknowledge is high, loaded by the ring side only after its acknowledge synchroniser"

# core reset state seen by the ring side
[[crossing]]
scheme = "synchroniser"
from = ["*u_core_crossing.core_reset_reg"]
modes = ["func"]
reason = "the core's reset state, so that the ring side answers an access during a core reset with an error"
