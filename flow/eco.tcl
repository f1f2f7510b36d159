# Timing ECO on the routed database
source flow/corners.tcl
source flow/clock_plan.tcl
source flow/legalize.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

# Start from the trimmed clock tree, or from the first pass's result in the second pass
# The second pass runs in a session of its own on the written database, because extraction drops the router's
# patches from the wires in memory. A second pass in the first one's session left 17,821 M2 wires under their
# minimum area.
set pass $::env(ECO_PASS)
if {$pass == 1} {
  set database $out_dir/trim.odb
  set spef $out_dir/route.spef
} else {
  set database $out_dir/eco.odb
  set spef $out_dir/eco.spef
}
read_db $database
set block [ord::get_db_block]

# Pass the routed database on where the level takes no ECO
if {!$::env(TIMING_ECO)} {
  if {$pass == 1} {
    write_db $out_dir/eco.odb
  }
  exit
}

# Time the routed wires of the trimmed tree
# The parasitics go in before the constraints, because the port budgets take their reference register from the
# clock arrivals when they are read. Read first, they took one of the placed tree and gave the rs_data inputs
# 20 ps of hold that sign-off did not see. The trimmed cells keep their nets, so the routed parasitics still fit.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.flow.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
source flow/$design/backend.tcl
report_corner_slack $reports/eco_before_timing_$pass.txt
puts "eco: pass $pass, before\n[exec cat $reports/eco_before_timing_$pass.txt]"

# Run the second pass only while hold misses at the fast corner or setup at the slow one
# After one pass a scan path that had met the margin missed by 3.1 ps, once the buffers around it were legalized
# and routed. On the mended top the first pass left setup at -10.4 ps on a reduced stream input that carries two
# of its hold buffers, and the second pass's repair on the extracted wires met it.
if {$pass > 1 && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0
    && [sta::worst_slack_scene [sta::find_scene slow] max] >= 0} {
  puts "eco: hold and setup meet after the first pass"
  exit
}

# Note each cell's master and place, and each signal net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Count the cells that the clock trim swapped as changed, so that they are legalized again
if {$pass == 1} {
  foreach name [split [string trim [exec cat $out_dir/trim.txt]] \n] {
    if {$name ne ""} {
      dict unset before $name
    }
  }
}

# Repair slews on the extracted wires, then setup, then hold to the level's margin
# The route stage repairs slews on estimated wires, which left the test_mode trunk at 356 ps at the slow corner
# once routed, against 320 ps. The setup margin covers sign-off's extraction, which put the rs_bytes inputs 1.3 ps
# later than this stage's on the trial whole-block reroute.
remove_fillers
set_level_routing_layers
global_route -start_incremental
protect_block_inputs
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}

# Legalize the new and resized cells around the others held in place
# The regions are lifted as in the other stages. Kept as fences, they left 13 of 98 hold buffers without a site.
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
legalize
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
    lappend changed $inst
  }
}

# Take the wires off the changed nets, and off the nets that the router cannot take in as routed
# Every other wire stays, the clock nets' included, so the trimmed arrivals hold. Incremental global routing
# gives the changed nets their guides, and the others keep those of the route stage.
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$pass.rpt
set reroute [dict create]

# Count a net as changed when its pins changed too, as a pin swap or a removed buffer leaves its cells in place
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net])} {
    dict set reroute $net changed
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute $net changed
    }
  }
}
# Find the access points of the new placement first
# The router picks a cell's access points by its neighbours in the row, so a cell beside a moved one can lose
# the points that the route stage stored, and a wire kept on such a pin stops the router (DRT-1231). With the
# stored points, the first pass of the mended top stopped on the scan enable of a bank 0 verdict register.
pin_access
source flow/route_access.tcl
foreach net [nets_off_access] {
  if {![dict exists $reroute $net]} {
    dict set reroute $net access
  }
}
set clock_nets {}
dict for {net reason} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets "[$net getName] ($reason)"
  }
}
set counts [dict create changed 0 access 0]
dict for {net reason} $reroute {
  dict incr counts $reason
}
puts "eco: [llength $changed] cells changed; [dict get $counts changed] nets of changed cells and\
  [dict get $counts access] nets touching a pin outside its access routed again, [llength $clock_nets] of them clock nets"
foreach name $clock_nets {
  puts "eco: clock net routed again: $name"
}

# Route the taken nets in detail
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Fill the rows again
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $out_dir/eco.odb

# Time the extracted layout after the change
extract_corners $out_dir/eco.spef
report_corner_slack $reports/eco_timing.txt
report_clock_plan $reports/eco_clock.txt [get_name [lindex [all_clocks] 0]]
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]]
}
puts "eco: pass $pass, $violations routing violations\n[exec cat $reports/eco_timing.txt $reports/eco_clock.txt]"
