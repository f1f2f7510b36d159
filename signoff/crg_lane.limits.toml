# Veena-CRG ingress lane partition: limits from the Veena-CRG statement of work
kind = "block"
kit = "asap7"

# planned size of one lane (a ceiling: twice the estimate)
cells = 21000

# the lane's share of the block's 3% static drop
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# lane tile at the 50% starting utilization: 86.83 x 35.64 um at the RTL freeze
[[goal]]
figure = "die_area_um2"
min = 2950
max = 3100
