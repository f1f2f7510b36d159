# Port figures of a level or its timing model

source scripts/flat_design.tcl
set out_dir $::env(OUT_DIR)
set side [expr {[info exists ::env(MODEL)] && $::env(MODEL) ne "" ? "model" : "flat"}]

# Read the constraints that the model was written with
set ::clock_tree_built 1
read_sdc constraints/$design.view.sdc

# Drive and load the data ports as the port budgets do
# The clock ports stay ideal, because the model counts its clock arcs from the clock pin.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set driver BUFx2_ASAP7_75t_R
set load 5
set_driving_cell -lib_cell $driver -pin Y $inputs
set_load $load $outputs

# Set every port delay to zero against each clock
# Both sides then report the port's own figures, and the asynchronous clock groups keep each path to its own domain.
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay $outputs
}

# Return {clock ps} for the worst path end of each clock
# An input's setup is its arrival less the required time of the next edge, taken back by one period, and its hold
# the required time of the same edge less its arrival. An output's figure is its arrival after the launch edge.
proc figures {side args} {
  set found {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL"} {
      continue
    }
    set clock [get_name [$end target_clk]]
    if {[$end is_output_delay]} {
      set value [$end data_arrival_time]
    } elseif {$side eq "max"} {
      set value [expr {[[$end target_clk] period] - [$end slack]}]
    } else {
      set value [expr {-[$end slack]}]
    }
    set value [expr {$value * 1e12}]
    set worse [expr {$side eq "min" && [$end is_output_delay] ? "min" : "max"}]
    if {[dict exists $found $clock]} {
      set value [tcl::mathfunc::$worse $value [dict get $found $clock]]
    }
    dict set found $clock $value
  }
  return $found
}

# Write each port's figures
file mkdir $out_dir
set path $out_dir/views_${side}_$corner.txt
set report [open $path w]
puts $report "# $design $side at $corner ($parasitics), inputs driven by $driver, outputs loaded with $load fF, port\
  delays zero, figures in ps"
set count 0
foreach {direction ports key late early} [list input $inputs -from setup hold output $outputs -to late early] {
  foreach port $ports {
    set name [get_full_name $port]
    set maximum [figures max $key $port]
    set minimum [figures min $key $port]
    set clocks [lsort -unique [concat [dict keys $maximum] [dict keys $minimum]]]
    if {![llength $clocks]} {
      puts $report "$direction $name - $late - $early -"
    }
    foreach clock $clocks {
      set line [list $direction $name $clock]
      foreach {label times} [list $late $maximum $early $minimum] {
        lappend line $label [expr {[dict exists $times $clock] ? [format %.2f [dict get $times $clock]] : "-"}]
      }
      puts $report [join $line]
      incr count
    }
  }
  puts "$design $side $corner: [llength $ports] ${direction}s timed"
}
close $report
if {!$count} {
  error "no port of $design has a timed path"
}
puts "$design $side $corner: $count port figures in $path"
