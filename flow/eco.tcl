# Timing ECO on the routed database
source flow/corners.tcl
source flow/clock_plan.tcl
source flow/legalize.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/route.odb
set block [ord::get_db_block]

# Pass the routed database on where the level takes no ECO
if {!$::env(TIMING_ECO)} {
  write_db $out_dir/eco.odb
  exit
}

# Time the routed wires
# The parasitics go in before the constraints, because the port budgets take their reference register from the
# clock arrivals when they are read. Read first, they took one of the placed tree and gave the rs_data inputs
# 20 ps of hold that sign-off did not see.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.flow.sdc
set_wire_parasitics
source flow/$design/clock.tcl
set_wire_rc -clock -layer [lindex $clock_layers 1]
set_dont_use $dont_use_cells
source flow/$design/backend.tcl
report_corner_slack $reports/eco_before_timing.txt
puts "eco: before\n[exec cat $reports/eco_before_timing.txt]"

# Note each cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
set before [cell_places]

# Trim the clock tree's delay cells to the plan on the extracted wires
# Detailed routing moves arrivals by up to 30 ps from the tree stage's estimates. Each chain of delay cells is
# timed again with its sinks: the registers below a tap or a gate against the registers' mean, and a macro's or a
# lane's clock pin against its plan. A cell is swapped for another delay cell where that brings the sinks nearer
# at both corners. Only cells whose input net has no other load are swapped, because the nets on a changed cell
# are routed again. A trim that also took out cells and changed the trunk's nets left setup at -75.6 ps after
# routing.
set clock [get_name [lindex [all_clocks] 0]]
set delay_masters [lmap cell {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {string cat ${cell}_ASAP7_75t_L}]
for {set round 1} {$round <= 2} {incr round} {

  # Find the chain that each register and each macro pin hangs below
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_delay_buffer[0-9]+$} [$inst getName] -> name] && [[$inst getMaster] getName] in $delay_masters} {
      dict lappend chains $name $inst
    }
  }
  set sinks [dict create]
  set targets [dict create]
  lassign [::clock_arrival::measure $clock] name registers means
  set means [dict map {corner mean} $means {expr {$mean * 1e12}}]
  set pins [dict keys $registers]
  foreach pair [macro_clock_pins] {
    lappend pins [lindex $pair 1]
  }
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set chain ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[regexp {^(.*)_delay_buffer[0-9]+$} [$driver getName] -> name] && [dict exists $chains $name]} {
        set chain $name
        break
      }
      set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$chain eq ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      set master [[$inst getMaster] getName]
      dict set targets $chain [dict map {corner view} {slow SS fast FF} {
        expr {[dict get $means $corner] - [internal_latency $master $view]}}]
      dict set sinks $chain [list $pin]
    } elseif {![dict exists $targets $chain]} {
      dict lappend sinks $chain $pin
    }
  }

  # Take the best change to each chain whose sinks are more than 5 ps off
  set changes 0
  dict for {chain pins} $sinks {
    set target [expr {[dict exists $targets $chain] ? [dict get $targets $chain] : $means}]
    set errors [dict map {corner plan} $target {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin $clock $corner]}]
      }
      expr {$total / [llength $pins] - $plan}
    }]
    set error [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
    if {$error <= 5.0} {
      continue
    }
    set best ""
    set best_error [expr {$error - 2.0}]
    foreach cell [dict get $chains $chain] {
      if {[llength [[[$cell findITerm A] getNet] getITerms]] > 2} {
        continue
      }
      set output [get_pins [$cell getName]/Y]
      set master [$cell getMaster]
      foreach other $delay_masters {
        if {$other eq [$master getName]} {
          continue
        }
        set before_swap [dict map {corner target} $errors {pin_arrival $output $clock $corner}]
        $cell swapMaster [[ord::get_db] findMaster $other]
        set after [tcl::mathfunc::max {*}[lmap corner {slow fast} {
          expr {abs([dict get $errors $corner] + [pin_arrival $output $clock $corner] - [dict get $before_swap $corner])}}]]
        $cell swapMaster $master
        if {$after < $best_error} {
          set best [list $cell $other]
          set best_error $after
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best cell master
    puts [format "eco: clock chain %s %.1f/%.1f ps off, %s swapped to %s, predicted %.1f ps" $chain \
      [dict get $errors slow] [dict get $errors fast] [$cell getName] $master $best_error]
    $cell swapMaster [[ord::get_db] findMaster $master]
    incr changes
  }
  puts "eco: clock trim round $round changed $changes chains"
  if {!$changes} {
    break
  }
}
report_clock_plan $reports/eco_trim_clock.txt $clock
puts "eco: clock after the trim, estimated\n[exec cat $reports/eco_trim_clock.txt]"

# Repair setup, then hold to the level's margin, and route the changes, twice while hold misses at the fast corner
# After one pass a scan path that had met the margin missed by 3.1 ps, once the buffers around it were legalized
# and routed.
protect_block_inputs
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass > 1} {
    set before [cell_places]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -max_passes 10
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

  # Take the wires off every net on a changed cell, so that the router joins its pins again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  # Route the changed nets in detail
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)

  # Fill the rows again
  filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose

  # Time the extracted layout after the change
  extract_corners $out_dir/eco.spef
  report_corner_slack $reports/eco_timing.txt
  puts "eco: after pass $pass\n[exec cat $reports/eco_timing.txt]"
  if {[sta::worst_slack_scene [sta::find_scene fast] min] >= 0} {
    break
  }
}
write_db $out_dir/eco.odb
report_clock_plan $reports/eco_clock.txt $clock
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]]
}
puts "eco: $violations routing violations\n[exec cat $reports/eco_timing.txt $reports/eco_clock.txt]"
