# Supply feed points for sign-off
# Prints the [power] sources of signoff/NAME.toml: on each net's M9 straps, the strap centre nearest to every
# point of a 40 um grid that starts 20 um inside the die, wherever the strap covers that point.

set database $::env(DATABASE)
set pitch 40.0
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the M9 strap centres of each net, with their extent in y
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "power_sources: FAIL no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} {
        continue
      }
      dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength [dict get $straps $net_name]]} {
    puts "power_sources: FAIL no M9 strap on $net_name"
    exit 1
  }
}

# Take the nearest strap that covers each grid point
foreach net_name {VDD VSS} {
  set points {}
  for {set y [expr {$pitch / 2}]} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $pitch}]} {
    set y_dbu [expr {round($y * $dbu)}]
    for {set x [expr {$pitch / 2}]} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $pitch}]} {
      set x_dbu [expr {round($x * $dbu)}]
      set nearest ""
      foreach strap [dict get $straps $net_name] {
        lassign $strap centre y0 y1
        if {$y_dbu < $y0 || $y_dbu > $y1} {
          continue
        }
        set distance [expr {abs($centre - $x_dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $centre]
        }
      }
      if {$nearest ne "" && [lindex $nearest 0] <= $pitch * $dbu / 2} {
        lappend points [format {["M9", %.2f, %.1f]} [expr {[lindex $nearest 1] / double($dbu)}] $y]
      }
    }
  }
  puts "power_sources: $net_name [llength $points] points"
  puts "sources.$net_name = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    puts "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  puts "\]"
}
