# Clock trim on the routed database
source flow/corners.tcl
source flow/clock_plan.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/route.odb
set block [ord::get_db_block]

# Pass the routed database on where the level takes no ECO
if {!$::env(TIMING_ECO)} {
  write_db $out_dir/trim.odb
  close [open $out_dir/trim.txt w]
  exit
}

# Time the routed wires
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.flow.sdc
set_wire_parasitics
source flow/$design/clock.tcl
set_wire_rc -clock -layer [lindex $clock_layers 1]
report_clock_plan $reports/trim_clock_before.txt [get_name [lindex [all_clocks] 0]]

# Trim the clock tree's delay cells to the plan on the extracted wires
# Detailed routing moves arrivals by up to 30 ps from the tree stage's estimates. Each chain of delay cells is
# timed again with its sinks: the registers below a tap or a gate against the registers' mean, and a macro's or a
# lane's clock pin against its plan. A cell is swapped for another delay cell where that brings the sinks nearer
# at both corners. Only cells whose input net has no other load are swapped, because the nets on a changed cell
# are routed again. A trim that also took out cells and changed the trunk's nets left setup at -75.6 ps after
# routing.
set clock [get_name [lindex [all_clocks] 0]]
set delay_masters [lmap cell {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {string cat ${cell}_ASAP7_75t_L}]
set swapped [dict create]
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
    puts [format "trim: clock chain %s %.1f/%.1f ps off, %s swapped to %s, predicted %.1f ps" $chain \
      [dict get $errors slow] [dict get $errors fast] [$cell getName] $master $best_error]
    $cell swapMaster [[ord::get_db] findMaster $master]
    dict set swapped [$cell getName] 1
    incr changes
  }
  puts "trim: round $round changed $changes chains"
  if {!$changes} {
    break
  }
}
report_clock_plan $reports/trim_clock.txt $clock
puts "trim: clock after the trim\n[exec cat $reports/trim_clock.txt]"

# Write the trimmed database and the swapped cells, which the ECO routes again
# The ECO runs in a session of its own, because the port budgets take their reference register when the
# constraints are read. Trimmed in the ECO's own session, the reference stayed in a tap that the trim had made
# 15 ps later, and the ECO read -51.5 ps of setup at the rs_bytes inputs that the trimmed tree did not have.
write_db $out_dir/trim.odb
set file [open $out_dir/trim.txt w]
puts $file [join [dict keys $swapped] \n]
close $file
