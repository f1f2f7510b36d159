# Veena-CRG top level: limits from the Veena-CRG statement of work
kind = "block"
kit = "asap7"

# planned size of the top level alone, lanes excluded (a ceiling: twice the estimate)
cells = 58000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.4

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# register ring clock, functional mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ingress lanes
[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reduced stream from the reduction unit
[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# residues to the reduction unit
[[timing.port]]
name = "rsd*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# completion records to the egress packetizer
[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register ring
[[timing.port]]
name = "rg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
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

# drivers and loads of the clock, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained workload: cycles per accepted reduced segment
[[goal]]
figure = "bench_segment_interval"
max = 2.0

# worst cycles from the last beat of a packet's last segment to its completion record
[[goal]]
figure = "bench_completion_latency"
max = 18

# worst cycles from an ingress beat to its residue
[[goal]]
figure = "bench_residue_latency"
max = 4

# outline at the 50% starting utilization, counted as the L's bounding box: 313.20 x 156.60 um at the RTL freeze
[[goal]]
figure = "die_area_um2"
min = 48000
max = 49100
