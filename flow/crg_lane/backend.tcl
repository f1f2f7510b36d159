# Lane back-end settings

# Repair hold to 15 ps
# The margin covers the difference between estimated and extracted wires, and flat timing across the hierarchy,
# which reads hold inside the lane a few ps worse than the lane alone.
set hold_margin 15

# Keep the legalized placement as it is
# The lane has no regions and routes without overflow, and its signed-off layout was made without this step.
set improve_wires 0

# Keep every supply via stack
# The context macro's pins route, and the lane's drop is set at that macro's own stacks.
set macro_pin_clearance 0

# Thicken the grid at the context macro and the rail ends
# With the plain grid the lane dropped 0.68% on VDD at the macro and 0.92% on VSS at its clock driver, against a
# share of 0.5%. The macro draws 1.5 mW at the east end, 20 um from the nearest feed, and the clock drivers sat on
# rail ends up to 3.3 um past the last stack.
set dense_grid 1

# Route in detail until clean, at the router's own iteration limit
set route_iterations {}
