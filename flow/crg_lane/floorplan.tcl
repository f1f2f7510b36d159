# Lane tile

# Take the tile of the RTL freeze
# The specification sized it from the lane's cells and macro at 50% utilization. The tile is 132 rows tall with
# one row of margin at each end. Four tiles and the 3.24 um gap between lanes 1 and 2 then stack on the top's
# 3.24 um M8 strap pitch, so every copy meets the top's straps alike.
set width 86.832
set height 35.64
set margin_y 0.27
set margin_west 1.08
set margin_east 0.54
set macro_halo 2.0
set macro [lindex [instances_of fakeregfile_64x64] 0]
set macro_width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
set core_height [expr {$height - 2 * $margin_y}]
set placed_area [expr {[cell_area] + $macro_width * $macro_height}]
puts [format "floorplan: %.1f um2 of cells and macro in a %.3f x %.2f um tile, %.1f%% starting utilization" \
  $placed_area $width $height [expr {100.0 * $placed_area / ($width - $margin_west - $margin_east) / $core_height}]]

# Make the outline and rows
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin_west $margin_y [expr {$width - $margin_east}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the context macro on the east side with its pins facing west into the lane
# A bottom edge on a multiple of 48 nm puts every macro pin on an M4 track.
set macro_x [expr {$width - $margin_east - $macro_width}]
set macro_y [expr {round(($height - $macro_height) / 2 / 0.048) * 0.048}]
place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation R0 -exact
$macro setPlacementStatus FIRM

# Put the ingress pins on the west edge, alternating M4 and M6
place_edge_pins [ports ig_*] west $margin_y [expr {$height - $margin_y}] {M4 M6}

# Put clock, reset, test and verdict pins on the east edge below the macro, residues above it
place_edge_pins [ports clk rst_n test_mode scan_en scan_in* scan_out* vd_* ev_*] east \
  $margin_y [expr {$macro_y - 0.5}] {M4 M6}
place_edge_pins [ports rsd_*] east [expr {$macro_y + $macro_height + 0.5}] [expr {$height - $margin_y}] {M4 M6}
