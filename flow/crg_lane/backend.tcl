# Lane back-end settings

# Repair hold to 15 ps
# The margin covers the difference between estimated and extracted wires, and flat timing across the hierarchy,
# which reads hold inside the lane a few ps worse than the lane alone.
set hold_margin 15

# Keep the legalized placement as it is
# The lane has no regions and routes without overflow, and its signed-off layout was made without this step.
set improve_wires 0

# Pad no cells
set region_padding {}

# Keep every supply via stack
# The context macro's pins route, and the lane's drop is set at that macro's own stacks.
set macro_pin_clearance 0
