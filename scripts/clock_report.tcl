# Clock report at one corner

source scripts/flat_design.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# Gather the macros and blocks, which are no registers
set macros {}
foreach inst [get_cells -hierarchical -filter is_hierarchical==0] {
  if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}
set macro_masters [lsort -unique [lmap inst $macros {get_property $inst ref_name}]]
if {![llength $macros]} {
  error "$design holds no macro"
}

# Measure each register's arrival, midway between early and late as the port budgets count it
set latencies [::clock_arrival::latencies $macro_masters]
if {![dict size $latencies]} {
  error "no register of $design has a propagated clock"
}
set report [open $out_dir/clock_$corner.txt w]
puts $report "$design at $corner ($parasitics), clock arrivals in ps\n"
set missed 0
set means {}
dict for {clock pins} $latencies {
  set times [lsort -real [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e12}}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set insertion [lindex $times end]
  set skew [expr {$insertion - [lindex $times 0]}]
  set line [format "%s: %d registers, arrival min %.1f mean %.1f max %.1f; insertion %.1f (limit 350), skew %.1f (limit 80)" \
    $clock [llength $times] [lindex $times 0] $mean $insertion $insertion $skew]
  if {$insertion > 350.0 || $skew > 80.0} {
    append line ", MISS"
    set missed 1
  }
  puts $report $line
  puts "$design $corner: $line"
}

# Collect the clock pins of the macros and of the blocks linked from their netlists
# A block's pin is read at its one load inside the block, the clock input buffer next to the pin, because a
# hierarchical pin has no timing point of its own.
set sinks {}
foreach inst $macros {
  set shape [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend sinks [list [get_full_name $pin] [lindex [$pin vertices] 0] $shape]
    }
  }
}
foreach block $::env(BLOCKS) {
  set file [open [view_of $block]]
  set clock_ports [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;} [read $file]]
  close $file
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $block && is_hierarchical == 1"] {
    foreach {match port} $clock_ports {
      set name [get_full_name $inst]/$port
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "$name has [llength $loads] loads inside [get_full_name $inst], not its clock input buffer alone"
      }
      lappend sinks [list $name [lindex [[lindex $loads 0] vertices] 0] $block]
    }
  }
}

# Compare every macro and block clock pin with its plan
# A pin is planned at the mean register arrival of its clock less its shape's internal latency at this corner.
puts $report [format "\n%-52s %-20s %9s %9s %9s %9s" pin shape latency planned achieved error]
set pin_count 0
set worst 0.0
foreach sink $sinks {
  lassign $sink name vertex shape
  set latency [view_latency $shape]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict size $arrivals]} {
    error "$name has no clock arrival"
  }
  dict for {clock corners} $arrivals {
    set planned [expr {[dict get $means $clock] - $latency}]
    set achieved [expr {[lindex $corners 1] * 1e12}]
    set error [expr {$achieved - $planned}]
    set worst [expr {max($worst, abs($error))}]
    set line [format "%-52s %-20s %9.1f %9.1f %9.1f %9.1f" $name $shape $latency $planned $achieved $error]
    if {abs($error) > 25.0} {
      append line "  MISS"
      set missed 1
    }
    puts $report $line
    puts "$design $corner: $line"
    incr pin_count
  }
}
if {!$pin_count} {
  error "no macro or block of $design has a clock pin"
}
puts $report [format "\n%d macro and block clock pins, largest error %.1f ps (limit 25)" $pin_count $worst]
close $report
puts [format "%s %s: %d macro and block clock pins, largest error %.1f ps (limit 25); table in %s" $design $corner \
  $pin_count $worst $out_dir/clock_$corner.txt]
if {$missed} {
  puts "$design $corner: FAIL, clock beyond its limits"
  exit 1
}
puts "$design $corner: pass"
