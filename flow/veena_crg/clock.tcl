# Top clock plan

# Plan the core registers at 290 ps at the slow corner
# That leaves room under the 350 ps insertion limit for the 80 ps skew limit, and lets the tree reach every
# lane's clock pin its own insertion ahead of the registers.
set register_plan {clk 290.0}

# Run the core clock along a trunk to twelve taps
# The registers spread over the whole L, and one tree from its middle would hang long wires on its first levels.
set trunk_taps {clk 12}

# Leave the clock gates to the tree builder as sinks of the taps' trees
# Hung afterwards one at a time, the gates that are planned ahead of every tree net near them load the root.
set hang_gates 0

# Leave the macros and lanes to the tree builder as sinks of the taps' trees
# Hanging each one on the built tree queries the timing a few hundred times. At the top each query takes
# seconds, and the first pass had not hung its 14 macros after 50 minutes.
set hang_macros 0
