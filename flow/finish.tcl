# Final database, netlist, parasitics and layout
source flow/corners.tcl
source flow/clock_plan.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/late.odb
set ::clock_tree_built 1

# Drop the block libraries that no instance uses
# The clock-tree stage swapped each hardened block for its routed abstract, so the placed one is left over, and
# the final database holds one view of each block.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[[$inst getMaster] getLib] getName] 1
}
foreach lib [[ord::get_db] getLibs] {
  set blocks [lmap master [$lib getMasters] {expr {[$master isBlock] ? $master : [continue]}}]
  if {[llength $blocks] && ![dict exists $used [$lib getName]]} {
    puts "finish: [$lib getName] dropped, no instance uses it"
    odb::dbLib_destroy $lib
  }
}

# Connect every supply pin
global_connect

# Write the database, its DEF and the netlist without fillers and taps
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v

# Time the extracted layout at both corners and report the clock pins as built
extract_corners $out_dir/final.spef
report_corner_slack $reports/final_timing.txt
report_clock_plan $reports/final_clock.txt [get_name [lindex [all_clocks] 0]]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts "finish: [exec cat $reports/final_timing.txt $reports/final_clock.txt]"

# Stream the layout with the kit's cells and draw it
exec $::env(PYTHON_EXE) flow/gds.py $out_dir/final.def $out_dir/final.gds $design $reports/final.png >@ stdout 2>@ stderr
