# Clock trim on the routed database
source flow/corners.tcl
source flow/clock_plan.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/route.odb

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

# Trim the delay cells in front of each macro and lane to the plan on the extracted wires
# Detailed routing moves arrivals by up to 30 ps from the tree stage's estimates. The chain of delay cells in front
# of each macro's or lane's clock pin is timed again, and a cell is swapped for another delay cell where that
# brings the pin nearer its plan at both corners. Only cells whose input net has no other load are swapped, because
# the nets on a changed cell are routed again, and no trunk net may be. The register taps stay as the tree stage
# balanced them. Trimmed toward the mean as well, tap 5's registers came out 42 ps later where 16 ps had been
# predicted, and the latest register moved from 365.3 to 375.3 ps.
set clock [get_name [lindex [all_clocks] 0]]
set delay_masters [lmap cell {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {string cat ${cell}_ASAP7_75t_L}]
set swapped [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set means [dict map {corner mean} [lindex [::clock_arrival::measure $clock] 2] {expr {$mean * 1e12}}]

  # Take the best swap in front of each pin that is more than 5 ps off its plan
  set changes 0
  foreach pair [macro_clock_pins] {
    lassign $pair inst pin
    set master [[$inst getMaster] getName]
    set plans [dict map {corner view} {slow SS fast FF} {
      expr {[dict get $means $corner] - [internal_latency $master $view]}}]
    set errors [dict map {corner plan} $plans {expr {[pin_arrival $pin $clock $corner] - $plan}}]
    set error [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
    if {$error <= 5.0} {
      continue
    }

    # Collect the chain's delay cells from the pin back to the trunk
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    set pin_driver [[$net getFirstOutput] getInst]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[regexp {_delay_buffer[0-9]+$} [$driver getName]] && [[$driver getMaster] getName] in $delay_masters
          && [llength [[[$driver findITerm A] getNet] getITerms]] == 2} {
        lappend cells $driver
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [llength [$net getITerms]] > 2} {
        break
      }
      set net [$input getNet]
    }

    # Swap the driver at the pin of a chain without delay cells, where the pin is early
    # A new delay cell would need nets that the extracted wires do not cover. The driver's own nets stay as they
    # are, and only its edge at the pin gets slower.
    if {![llength $cells] && [dict get $errors slow] < 0 && [regexp {_buffer[0-9]+$} [$pin_driver getName]]
        && [llength [[[$pin_driver findITerm A] getNet] getITerms]] == 2} {
      lappend cells $pin_driver
    }

    # Time each swap at the pin itself, so that the next stages' slews count
    set best ""
    set best_error [expr {$error - 2.0}]
    foreach cell $cells {
      set current [$cell getMaster]
      foreach other $delay_masters {
        if {$other eq [$current getName]} {
          continue
        }
        $cell swapMaster [[ord::get_db] findMaster $other]
        set after [tcl::mathfunc::max {*}[lmap {corner plan} $plans {
          expr {abs([pin_arrival $pin $clock $corner] - $plan)}}]]
        $cell swapMaster $current
        if {$after < $best_error} {
          set best [list $cell $other]
          set best_error $after
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best cell other
    puts [format "trim: %s %.1f/%.1f ps off its plan, %s swapped to %s, predicted %.1f ps" [get_full_name $pin] \
      [dict get $errors slow] [dict get $errors fast] [$cell getName] $other $best_error]
    $cell swapMaster [[ord::get_db] findMaster $other]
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
# 13 ps later, and the ECO read -51.5 ps of setup at the rs_bytes inputs that the trimmed tree did not have.
write_db $out_dir/trim.odb
set file [open $out_dir/trim.txt w]
puts $file [join [dict keys $swapped] \n]
close $file
