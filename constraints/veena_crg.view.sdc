# Veena-CRG top, timing model views

# The views are written without drivers, uncertainty, derates or port delays. The chip applies its own to the
# model's arcs, and a driver on a clock port would be counted into every arc. The test inputs stay free, so that
# the scan ports get arcs for the chip's shift mode.

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# ring crossing
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]
