# Routing
source flow/corners.tcl
source flow/clock_plan.tcl
source flow/legalize.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$design.flow.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

source flow/$design/backend.tcl
set_level_routing_layers

# Route globally and stop on overflow
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  puts "route: global routing overflows: $message"
  puts "route: congestion map in $reports/congestion.rpt"
  write_db $out_dir/route-failed.odb
  exit 1
}
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_timing.txt
puts "route: after global routing\n[exec cat $reports/global_route_timing.txt]"

# Repair what the routed wires break, and route the changed nets again
# Slews are repaired to 80% of the limit, because the extracted wires come out heavier than these estimates. With
# no margin the routed top kept eight pins up to 14% over the limit, long nets from the far banks that an INVx1
# drives.
protect_block_inputs
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10
# Go on when hold repair runs out of buffers (RSZ-0060), so that the misses are reported and judged
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15} message]} {
  puts "route: hold repair stopped: $message"
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_repair_timing.txt
puts "route: after repair\n[exec cat $reports/global_route_repair_timing.txt]"

# Repair antennas
# The kit's technology LEF states no antenna rules, so the check normally finds nothing.
if {[check_antennas -report_file $reports/antenna_global.rpt]} {
  repair_antennas
}

# Route in detail on its own thread count
# The router writes the database after each iteration (drt_iterN.odb) into the folder that it runs in, so the
# stage runs it in a folder of its own. A run that is stopped then leaves its last whole iteration to look at.
set_thread_count $::env(ROUTE_THREADS)
set iterations [expr {[llength $route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
set drc_report [file normalize $reports/route_drc.rpt]
set flow_dir [pwd]
file mkdir $out_dir/route_iterations
cd $out_dir/route_iterations
set_debug_level DRT snapshot 1
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$iterations
set_debug_level DRT snapshot 0
cd $flow_dir
set_thread_count $::env(THREADS)
check_antennas -report_file $reports/antenna.rpt

# Fill the rows
# Filler cells carry only the rails, so they go in after the wires without breaking spacing. Each flavour
# needs its own fillers for its implant.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db $out_dir/route.odb
write_def $out_dir/route.def

# Time the extracted wires at both corners
extract_corners $out_dir/route.spef
report_corner_slack $reports/route_timing.txt
report_clock_plan $reports/route_clock.txt [get_name [lindex [all_clocks] 0]]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $violations routing violations\n[exec cat $reports/route_timing.txt $reports/route_clock.txt]"
