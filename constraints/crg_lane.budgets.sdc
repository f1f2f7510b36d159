# Ingress lane, functional port budgets

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The lane's budgets are split from the top's. A port wired to a top pin gets the top's budget plus the top's
# port buffer and route to the lane edge: 100 ps for the ingress beat beside the lane on the west edge, 150 ps
# for the test ports on the north edge. Outputs cross up to about 200 um of the top to its registers, so the top
# keeps 600 ps of the period and the lane, whose outputs are registered at its pins, the rest. The top's second
# reset stage has 400 ps to reach the lane.

# core reset, from the top's second reset stage
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# ingress beat, straight from the top's pins
# At the fast corner the top's registers, from which the top's ingress budget counts, arrive about 25 ps ahead of
# a lane's registers, so the beat reaches the lane's pins up to 16.4 ps ahead of the lane's own mean arrival
# (sign-off's worst hold path of the routed top, ig3_data[50] into lane 3). The lane takes 20 ps of that as its
# early budget.
set_input_delay {*}$core -max 650 [get_ports ig_*]
set_input_delay {*}$core -min -20 [get_ports ig_*]

# verdicts, residues and events, to top registers
set_output_delay {*}$core -max 600 [get_ports {vd_* rsd_* ev_*}]
set_output_delay {*}$core -min 0 [get_ports {vd_* rsd_* ev_*}]

# test inputs and chains, from and to the top's north pins
# The top takes 100 ps outside its pins and up to 300 ps to cross to the lane, so 400 ps is outside the lane.
set_input_delay {*}$core -max 400 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
