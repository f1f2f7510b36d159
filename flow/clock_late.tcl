# Late registers after the ECO
source flow/corners.tcl
source flow/clock_plan.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

# Pass the database on unchanged where the level takes no ECO
# The copy gets the time of the run, because make otherwise takes it for out of date and runs the stage again.
if {!$::env(TIMING_ECO)} {
  file copy -force $out_dir/eco.odb $out_dir/late.odb
  file mtime $out_dir/late.odb [clock seconds]
  exit
}

# Time the routed wires of the ECO
read_db $out_dir/eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.flow.sdc
set_wire_parasitics

# Return the delay cell nearest a register on its clock path, or an empty string
proc nearest_delay_cell {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^HB[0-9]xp67_ASAP7_75t_[RL]$} $master]} {
      return $driver
    }
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Return the worst setup slack at the slow corner, the worst hold slack at the fast corner and the largest macro
# pin error, in ps
proc clock_figures {clock path} {
  set worst [report_clock_plan $path $clock]
  return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] $worst]
}

# Report the routed timing and clock plan before any swap
set clock [get_name [lindex [all_clocks] 0]]
report_corner_slack $reports/late_before_timing.txt
lassign [clock_figures $clock $reports/late_before_clock.txt] setup hold pin_error
puts "late: before\n[exec cat $reports/late_before_timing.txt $reports/late_before_clock.txt]"

# Swap the delay cell in front of any register over the insertion limit for its SLVT twin
# A whole-block routing of the ECO once left bank 0's gated verdict rows at 352.2 ps against the 350 ps limit. The
# twin has the same footprint and pins, so every routed wire stays and nothing is routed again. A swap is undone
# where it costs setup or hold below zero or moves a macro pin beyond 25 ps of its plan. Registers under the limit
# are left alone, because each swap takes its tap's registers earlier and spends hold on the paths they launch.
# With a 10 ps margin the stage took four taps of the rebuilt top from 347.2 to 339.2 ps and its hold at the fast
# corner from 7.3 to 5.3 ps.
set limit 350.0
set swapped {}
while 1 {
  lassign [::clock_arrival::measure $clock] name registers means
  set late {}
  dict for {pin corners} $registers {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    if {$arrival > $limit} {
      lappend late [list $arrival $pin]
    }
  }
  set candidate ""
  foreach item [lsort -real -decreasing -index 0 $late] {
    set cell [nearest_delay_cell [lindex $item 1]]
    if {$cell ne "" && [$cell getName] ni $swapped} {
      set candidate $cell
      break
    }
  }
  if {$candidate eq ""} {
    break
  }
  set name [$candidate getName]
  set master [[$candidate getMaster] getName]
  lappend swapped $name
  replace_cell $name [regsub {_[RL]$} $master _SL]
  lassign [clock_figures $clock $reports/late_clock.txt] new_setup new_hold new_pin_error
  if {$new_setup < min($setup, 0) || $new_hold < min($hold, 0) || $new_pin_error > max($pin_error, 25.0)} {
    replace_cell $name $master
    puts [format "late: %s kept as %s (setup %.1f, hold %.1f, macro pin error %.1f ps)" $name $master \
      $new_setup $new_hold $new_pin_error]
  } else {
    puts [format "late: %s swapped to its SLVT twin, latest register %.1f ps" $name [lindex $item 0]]
    lassign [list $new_setup $new_hold $new_pin_error] setup hold pin_error
  }
}

# Write the database and report the result
write_db $out_dir/late.odb
report_corner_slack $reports/late_timing.txt
report_clock_plan $reports/late_clock.txt $clock
puts "late: [llength $swapped] delay cells tried\n[exec cat $reports/late_timing.txt $reports/late_clock.txt]"
