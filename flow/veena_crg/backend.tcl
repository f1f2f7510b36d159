# Top back-end settings

# Repair hold to 8 ps
# The top's own registers need no allowance for flat timing, which reads only the lanes' inner paths worse. With
# 15 ps, 1,880 of the 3,208 endpoints that repair took on already had 0 to 15 ps, and their 3,092 buffers had to be
# legalized among the far banks' and finalize's full rows. With 5 ps, detailed routing left bank 0's 256x34 data
# input at -0.6 ps at the fast corner, and the ECO that was to repair it could not route.
set hold_margin 8

# Shorten the wires after each legalization of placement and the clock tree
# The regions' row-by-row spread and the legalization of repair's buffers left the wires about a third longer
# than the detailed placer's swaps and moves do. Global routing then overflowed by 2,594 tracks in the far banks'
# strips, and with this step it needed 515,000 um of wire instead of 819,000 and had no overflow.
set improve_wires 1

# Keep every supply via stack, as the lane does
# A band clear of stacks in front of each SRAM's pins was added against DRT-0255 on those pins, whose cause
# turned out to be the pins' offset from the M4 tracks.
set macro_pin_clearance 0

# Keep the plain grid
# The top's M9 straps are anchored at the lanes' pins, and the denser grid has not been tried at this level.
set dense_grid 0

# Keep global routing off M2 and M3
# With the default quarter off every layer, global routing of the placed top filled the west banks' strips to 38%
# of their M2 tracks and 56% of their M3 tracks and left M6 and M7 there under 10%, and detailed routing had left
# most of its violations in those strips on M2 and M3. With these figures the strips' guides on M2 fell by 40% and
# on M3 by 26%, for 3.6% more wire and no overflow.
set route_layer_adjustment {M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.15}

# End detailed routing after 20 iterations at most
# With the far banks' verdict tables spread in global-placement order the router came down to 67 violations in
# five iterations, the last ones taking a few minutes each. The cap keeps a run from going on for hours if a
# change brings the far strips' congestion back.
set route_iterations 20
