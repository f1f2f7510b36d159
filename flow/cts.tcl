# Clock tree
source flow/corners.tcl
source flow/clock_plan.tcl
source flow/legalize.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

read_db $out_dir/place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap each hardened block for its routed abstract
# The placed abstract's library already holds the block's name, so the routed one is read through a link named
# after it. Both have the same pins, and the timing views of the routed block are read with the corners.
foreach name $::env(BLOCKS) {
  set link [file normalize $out_dir/${name}_routed.lef]
  file delete $link
  file link -symbolic $link [file normalize build/$name/views/$name.lef]
  read_lef $link
  set routed [[$db findLib ${name}_routed] findMaster $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name && ![$inst swapMaster $routed]} {
      utl::error FLW 5 "[$inst getName] does not take the routed abstract of $name"
    }
  }
}
read_sdc constraints/$design.flow.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# Read the level's clock plan
source flow/$design/clock.tcl

# Estimate clock wires on the plan's layer
# The platform's clock figure of 51 ohm/um belongs to the lower layers. The tree runs on M4 and up, and M5 has 19.
set_wire_rc -clock -layer [lindex $clock_layers 1]

# Build the clock from low-Vt cells
# The lane's insertion must leave the top room to reach its clock pin before the top's registers.
set clock_vt L

# Take out the buffers that placement put on the clock nets
# Before the tree the clock is ideal, and the repair of long wires buffers it like any other net.
proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $loads
}
foreach clock [all_clocks] {
  set queue [list [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        puts "cts: removed [$inst getName] from the clock net [$net getName]"
        remove_clock_buffer $inst
        lappend queue $net
        break
      }
    }
  }
}

# Buffer each clock port
# Without it the port's own driver drives the wire to the middle of the tree. The buffer is not one of the
# tree's cells, so that the tree builder still builds below it.
set core [$block getCoreArea]
set roots {}
set inwards {}
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set root [odb::dbNet_create $block ${port}_root]
  foreach iterm [$port_net getITerms] {
    $iterm connect $root
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_$clock_vt] ${port}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]

  # Step into the core past any macro in front of the port
  # Where no row lies in front of the pin, the legalizer would take the buffer to the nearest free row along
  # the edge instead of onward into the core.
  set die [$block getDieArea]
  set inward [expr {$x <= [$core xMin] ? {1 0} : $x >= [$core xMax] - [[$buffer getMaster] getWidth] ? {-1 0} :
                    $y <= [$core yMin] ? {0 1} : {0 -1}}]
  set halo [expr {round(2.0 * $dbu)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x > [$box xMin] - $halo && $x < [$box xMax] + $halo
          && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        switch $inward {
          {1 0} {set x [expr {[$box xMax] + $halo}]}
          {-1 0} {set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]}
          {0 1} {set y [expr {[$box yMax] + $halo}]}
          {0 -1} {set y [expr {[$box yMin] - $halo - [[$buffer getMaster] getHeight]}]}
        }
        set moved 1
      }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set roots [get_name $clock] $root
  dict set inwards [get_name $clock] $inward
}

# Hold the port buffers at their ports
# The tree builder moves the driver of a clock net to the middle of its sinks, which would bring the long wire
# back onto the port's own driver.
legalize
foreach root [dict values $roots] {
  [[$root getFirstOutput] getInst] setPlacementStatus FIRM
}


# Take the clock gates and the macros' clock pins off the clock
# The tree builder would give both a tree of their own, clocked well before or after the registers. They are
# hung back on the register tree once it is built, each where it meets its plan. Where the plan leaves the
# gates to the tree builder, they stay as sinks of the register tree. Each gate is sized up, since it will
# drive the first level of its own tree.
set gates {}
set gated_nets {}

# Return the mean place of some pins in database units
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Split each clock gate with more registers than the plan allows
# A gate with hundreds of registers needs a tree of its own, which puts them a level behind every other gated
# register. Each copy takes one strip of the registers, sorted by x, and the same clock and enables.
if {[info exists gate_fanout]} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    set count [expr {int(ceil([llength $loads] / double($gate_fanout)))}]
    if {$count < 2} {
      continue
    }
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    for {set index 1} {$index < $count} {incr index} {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [[$output getNet] getName]_split$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set slice [lrange $loads [expr {$index * [llength $loads] / $count}] [expr {($index + 1) * [llength $loads] / $count - 1}]]
      $copy setLocation {*}[centroid $slice]
      foreach iterm $slice {
        $iterm connect $net
      }
      $copy setPlacementStatus PLACED
    }
    puts "cts: clock gate [$inst getName] split into $count gates of [llength $loads] registers"
  }
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {$hang_gates} {
      set pin [get_pins [$inst getName]/CLK]
      dict set gates $inst [get_name [lindex [get_property $pin clocks] 0]]
      [$inst findITerm CLK] disconnect
    }
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_$clock_vt]
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set macro_clocks {}
set macro_pins {}
foreach pair [expr {$hang_macros ne "0" ? [macro_clock_pins] : {}}] {
  lassign $pair inst pin
  dict set macro_clocks $inst [get_name [lindex [get_property $pin clocks] 0]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict lappend macro_pins $inst $iterm
  $iterm disconnect
}
puts "cts: [dict size $gates] clock gates and [dict size $macro_pins] macros taken off the clock"

# Return the Manhattan distance in um between two points in database units
proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the length in um of an x-first leg between two points that runs over any of some boxes
proc over_macros {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length 0
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$y0 >= $y_min && $y0 <= $y_max} {
      incr length [expr {max(0, min($x_max, max($x0, $x1)) - max($x_min, min($x0, $x1)))}]
    }
    if {$x1 >= $x_min && $x1 <= $x_max} {
      incr length [expr {max(0, min($y_max, max($y0, $y1)) - max($y_min, min($y0, $y1)))}]
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the largest magnitude among the corners' errors
proc largest_error {errors} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
}

# Return a new clock buffer of a master at a point in database units, driving a new net of the same name
proc new_clock_buffer {master name point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Group the registers of each trunk clock around taps
# The level's plan gives the number of taps. The groups are found by k-means on the registers' places, starting
# from registers spread evenly in x, and each tap gets a strong buffer in the middle of its group.
set tree_roots {}
set taps {}
set trunk_nodes {}
dict for {clock root} $roots {
  if {![dict exists $trunk_taps $clock]} {
    lappend tree_roots [$root getName]
    continue
  }
  set count [dict get $trunk_taps $clock]

  # Type the port buffer's net as a clock net
  # It is the trunk's first wire. Untyped, it was estimated as a signal net, 15 ps slower than on the clock's
  # layer, and the wire improvement after repair moved the port buffer 50 um along the gap between the lanes,
  # which added 30 ps on the port's own driver.
  $root setSigType CLOCK

  # Carry the clock from the port buffer past the macros in front of the port
  # The trunk starts from an entry buffer on the first rows straight in from the pin, clear of every macro by
  # its halo along the way and by 4 um across it, so that the legalizer leaves it in line with the port.
  set root_buffer [[$root getFirstOutput] getInst]
  set port_point [$root_buffer getLocation]
  lassign $port_point x y
  set across [expr {round(4.0 * $dbu)}]
  lassign [dict get $inwards $clock] step_x step_y
  set clear 0
  while {!$clear} {
    set clear 1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set grow_x [expr {$step_x != 0 ? $halo : $across}]
      set grow_y [expr {$step_y != 0 ? $halo : $across}]
      if {[[$inst getMaster] isBlock] && $x + [[$root_buffer getMaster] getWidth] > [$box xMin] - $grow_x
          && $x < [$box xMax] + $grow_x && $y + [[$root_buffer getMaster] getHeight] > [$box yMin] - $grow_y
          && $y < [$box yMax] + $grow_y} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      set x [expr {$x + $step_x * $dbu / 2}]
      set y [expr {$y + $step_y * $dbu / 2}]
    }
  }
  set entry [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_entry [list $x $y]]
  set entry_net [[$entry findITerm Y] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm connect $entry_net
    }
  }
  [$entry findITerm A] connect $root
  puts [format "cts: %s enters the core at (%.1f, %.1f)" $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # Feed the short branches at the entry from a buffer of their own
  # The entry then drives little more than the trunk's wires. With every branch on it, its stage took 47 ps, and
  # the far taps waited for it.
  set entry_local [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_entry_local [list $x $y]]
  [$entry_local findITerm A] connect $entry_net
  set local_nets [dict create $entry_net [[$entry_local findITerm Y] getNet]]

  set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
  set by_x [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $by_x [expr {int(($index + 0.5) * [llength $by_x] / $count)}]]
  }
  for {set round 0} {$round < 25} {incr round} {
    set groups {}
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      set best 0
      for {set index 1} {$index < $count} {incr index} {
        if {[distance $point [lindex $centres $index]] < [distance $point [lindex $centres $best]]} {
          set best $index
        }
      }
      lappend groups $best
      lassign [lindex $sums $best] x y n
      lset sums $best [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum x y n
      expr {$n ? [list [expr {round($x / double($n))}] [expr {round($y / double($n))}]] : $centre}
    }]
  }

  # Join each tap to the nearest trunk buffer, nearest taps first, x first, with a repeater every 100 um
  # Each um of a leg over a macro counts three times. The banks' supply stacks and pin wiring leave little of M6
  # above them, and global routing took a leg laid across three far banks round them on M4 and M2, 18 ps later
  # than its estimate.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend order [list $index [distance [$entry getLocation] [lindex $centres $index]]]
  }
  set nodes [list [list [$entry getLocation] $entry_net]]
  set step [expr {100 * $dbu}]
  set repeaters 0
  foreach entry [lsort -real -index 1 $order] {
    set index [lindex $entry 0]
    set centre [lindex $centres $index]
    set tap [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_tap$index $centre]
    set gate_pins {}
    foreach iterm $sinks group $groups {
      if {$group != $index} {
        continue
      }
      if {$gate_taps && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
      } else {
        $iterm connect [[$tap findITerm Y] getNet]
      }
    }
    lappend tree_roots ${clock}_tap$index
    dict lappend taps $clock $tap
    set nearest [lsort -real -index 1 [lmap node $nodes {
      set point [lindex $node 0]
      list $node [expr {[distance $point $centre] + 2.0 * [over_macros $point $centre $macro_boxes]}]
    }]]
    lassign [lindex $nearest 0 0] from net
    lassign $from x0 y0
    lassign $centre x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # Start a short branch at the entry with a buffer of its own
    # A node that drove every branch's wire itself took about 50 ps a stage with 15 to 18 branches on it. A
    # repeater has only the far taps' few branches, which run on from it unbuffered, so that the latest taps get
    # no extra stage at each node.
    if {$length < $step && [dict exists $local_nets $net]} {
      set branch [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_branch$index $from]
      [$branch findITerm A] connect [dict get $local_nets $net]
      set net [[$branch findITerm Y] getNet]
    }
    for {set along $step} {$along < $length} {set along [expr {$along + $step}]} {
      if {$along <= abs($x1 - $x0)} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]]
      }
      set repeater [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_trunk[incr repeaters] $point]
      [$repeater findITerm A] connect $net
      set net [[$repeater findITerm Y] getNet]
      lappend nodes [list $point $net]
    }
    [$tap findITerm A] connect $net

    # Give the clock gates of the group a tap of their own beside the registers' tap
    # Below the registers' tap a gate would be one gate and one tree behind the ungated registers. On a tap of
    # its own it starts a level earlier, and the two taps are balanced once both trees are built.
    if {[llength $gate_pins]} {
      set gate_tap [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_gate_tap$index [centroid $gate_pins]]
      foreach iterm $gate_pins {
        $iterm connect [[$gate_tap findITerm Y] getNet]
      }
      [$gate_tap findITerm A] connect $net
      lappend tree_roots ${clock}_gate_tap$index
      dict lappend taps $clock $gate_tap
    }
  }
  puts "cts: [llength $centres] taps of $clock on a trunk of $repeaters repeaters"
  dict set trunk_nodes $clock [concat [list [list $port_point $root]] $nodes]
}
legalize

# Build the register trees below the roots, the taps and the gates
set buffers [lmap size {4 8 12f} {string cat BUFx${size}_ASAP7_75t_$clock_vt}]
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets \
  -clk_nets [join [concat $tree_roots $gated_nets]]
set_propagated_clock [all_clocks]

# Keep the double spacing of the tree's roots off short nets
# The tree builder gives every root net the rule, and the verdict rows' gate outputs are roots of a few um in
# the banks' busiest strips, where their spacing overflowed global routing.
set short_net [expr {round(30.0 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set points [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] < $short_net} {
    $net setNonDefaultRule NULL
  }
}
set tree_heads {}
dict for {clock root} $roots {
  [[$root getFirstOutput] getInst] setPlacementStatus PLACED
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend tree_heads $clock $iterm
    }
  }
}

# Drop the root buffer below each clock gate and each tap
# The gate or the tap buffer then drives the next level itself and takes the place of that stage, which brings a
# gate's registers nearer the ungated ones.
set outputs [lmap tap [concat {*}[dict values $taps]] {$tap findITerm Y}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend outputs [$inst findITerm GCLK]
  }
}
foreach output $outputs {
  set net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] != 1 || ![string match BUFx* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set below [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$below getITerms] {
    $iterm connect $net
  }
  odb::dbNet_destroy $below
}

# Let each gate tap drive its gates directly
# The tree builder puts a level of buffers between a gate tap and its gates, which leaves the gated registers a
# stage behind the ungated ones. The far banks' gated taps are the latest, and every other tap is balanced to them.
foreach tap [concat {*}[dict values $taps]] {
  if {![string match *_gate_tap* [$tap getName]]} {
    continue
  }
  set found 1
  while {$found} {
    set found 0
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        remove_clock_buffer [$iterm getInst]
        set found 1
        break
      }
    }
  }
}

# Legalize the trunk's trees before their taps are balanced
if {[dict size $taps]} {
  legalize
}
estimate_parasitics -placement

# Delay cells for moving clock pins
set delay_cells [lmap cell {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {string cat ${cell}_ASAP7_75t_$clock_vt}]
set delay_table {}

# Return the nets of a clock tree ahead of any clock gate, with the driver of each
proc tree_nets {root} {
  set found [list [list $root [[$root getFirstOutput] getInst]]]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found [list $output $inst]
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Return the Manhattan distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
  set nearest inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [expr {$nearest / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Estimate the wires of the nets on some pins again
# A swap or a new connection drops the estimate of every net on the cell, and a full estimate of the design
# for each trial would take minutes at the top. The change has already marked the delays around it for
# recalculation, so this must come before the next timing query.
proc refresh {pins} {
  foreach pin $pins {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
}

# Put a buffer in front of some clock pins, at a place in um, and return it
proc add_clock_buffer {heads cell location name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  while {[$block findInst ${name}_buffer$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer$index]
  set net [odb::dbNet_create $block ${name}_net$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $heads 0] getNet]
  foreach iterm $heads {
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Measure the delay of each delay cell at both corners, once
# The first buffer in front of a sink is tried in every size, and each later one takes its size from this table.
proc measure_delay_cells {heads head_pins sink clock location name} {
  set before [dict create slow [pin_arrival $sink $clock slow] fast [pin_arrival $sink $clock fast]]
  set buffer [add_clock_buffer $heads [lindex $::delay_cells 0] $location ${name}_trial]
  foreach cell $::delay_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    refresh [list [get_pins [$buffer getName]/A] [get_pins [$buffer getName]/Y]]
    foreach corner {slow fast} {
      dict set ::delay_table $cell $corner [expr {[pin_arrival $sink $clock $corner] - [dict get $before $corner]}]
    }
  }
  remove_clock_buffer $buffer
  refresh $head_pins
  puts "cts: delay cells [dict map {cell delays} $::delay_table {format "%.1f/%.1f" {*}[dict values $delays]}]"
}

# Hang clock pins on a tree and buffer them up to their planned arrival at a sink
# The heads are the pins to hang, and the sink is the pin whose arrival is planned, at or behind them. The heads
# join the latest tree net near them that still leaves room for one buffer, or the root when even that is too
# late. Returns the arrival of the net joined.
proc place_clock_pins {heads sink clock root targets name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[lindex $heads 0] getAvgXY] -> head_x head_y
  set head_pins [lmap iterm $heads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  foreach iterm $heads {
    $iterm connect $root
  }
  refresh $head_pins
  set root_arrival [pin_arrival [get_pins [[[$root getFirstOutput] getInst] getName]/Y] $clock slow]
  set room [expr {15.0 + [pin_arrival $sink $clock slow] - [pin_arrival [lindex $head_pins 0] $clock slow]}]
  set chosen $root
  set chosen_arrival $root_arrival
  foreach radius {30 60 120 100000} {
    foreach pair [tree_nets $root] {
      lassign $pair net driver
      set arrival [pin_arrival [get_pins [$driver getName]/Y] $clock slow]
      if {$arrival <= [dict get $targets slow] - $room && $arrival > $chosen_arrival
          && [net_distance $net $head_x $head_y] <= $radius} {
        set chosen $net
        set chosen_arrival $arrival
      }
    }
    if {$chosen ne $root} {
      break
    }
  }
  if {$chosen ne $root} {
    foreach iterm $heads {
      $iterm connect $chosen
    }
    refresh [concat $head_pins [get_pins [[[$root getFirstOutput] getInst] getName]/Y]]
  }
  delay_clock_pins $heads $sink $clock $targets $name
  return $chosen_arrival
}

# Buffer clock pins up to their planned arrival at a sink
# Buffers are added one at a time in front of the heads, each of the size that brings the sink nearest the plan
# at both corners.
proc delay_clock_pins {heads sink clock targets name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[lindex $heads 0] getAvgXY] -> head_x head_y
  set head_pins [lmap iterm $heads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set location [list [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]]
  for {set stage 0} {$stage < 12} {incr stage} {
    set errors [dict map {corner target} $targets {expr {[pin_arrival $sink $clock $corner] - $target}}]
    set error [largest_error $errors]
    if {[dict get $errors slow] > -5.0} {
      break
    }
    if {![dict size $::delay_table]} {
      measure_delay_cells $heads $head_pins $sink $clock $location $name
    }
    set best ""
    dict for {cell delays} $::delay_table {
      set predicted [tcl::mathfunc::max {*}[lmap corner {slow fast} {
        expr {abs([dict get $errors $corner] + [dict get $delays $corner])}}]]
      if {$best eq "" || $predicted < $best_error} {
        set best $cell
        set best_error $predicted
      }
    }
    if {$best_error >= $error} {
      break
    }
    set buffer [add_clock_buffer $heads $best $location ${name}_delay]
    refresh [list [get_pins [$buffer getName]/A] [get_pins [$buffer getName]/Y]]

    # Take the buffer out again when it brings the sink no nearer
    set after [tcl::mathfunc::max {*}[lmap {corner target} $targets {
      expr {abs([pin_arrival $sink $clock $corner] - $target)}}]]
    if {$after >= $error} {
      remove_clock_buffer $buffer
      refresh $head_pins
      break
    }
  }
}

# Return the mean arrival of some registers at each corner
proc mean_of {registers} {
  set means {}
  foreach corner {slow fast} {
    set total 0.0
    dict for {pin corners} $registers {
      set total [expr {$total + [dict get $corners $corner]}]
    }
    dict set means $corner [expr {$total / [dict size $registers] * 1e12}]
  }
  return $means
}

# Return the register clock pins below a clock net, through buffers
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUFx* [[$load getMaster] getName]]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match ICG* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm GCLK] getNet]
      } else {
        lappend found [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Return the mean arrival of some pins at each corner
proc mean_arrival {pins clock} {
  set means {}
  foreach corner {slow fast} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_arrival $pin $clock $corner]}]
    }
    dict set means $corner [expr {$total / [llength $pins]}]
  }
  return $means
}

# Balance the taps of each trunk to a reference tap, by default the latest, and return the reference of each clock
# Every tap's registers are brought to the mean arrival of the reference tap's by delay buffers in front of it.
proc balance_taps {taps {references {}}} {
  dict for {clock buffers} $taps {
    set means {}
    foreach tap $buffers {
      dict set means $tap [mean_arrival [registers_below [[$tap findITerm Y] getNet]] $clock]
    }
    if {![dict exists $references $clock]} {
      dict set references $clock [lindex [lsort -real -decreasing -index 1 [lmap {tap mean} $means {
        list $tap [dict get $mean slow]}]] 0 0]
    }
    set latest [dict get $references $clock]
    foreach tap $buffers {
      set sink [get_pins [$tap getName]/A]
      set targets [dict map {corner latest_mean} [dict get $means $latest] {
        expr {[pin_arrival $sink $clock $corner] + $latest_mean - [dict get $means $tap $corner]}}]
      delay_clock_pins [list [$tap findITerm A]] $sink $clock $targets [$tap getName]
    }
    puts [format "cts: %d taps of %s balanced to %.1f ps, the arrival below %s" [llength $buffers] $clock \
      [dict get $means $latest slow] [$latest getName]]
  }
  return $references
}
set references [balance_taps $taps]

# Take the delayed taps off each repeater onto a buffer beside it
# The latest taps carry no delay cells and every other tap is balanced to them, so each repeater keeps only those.
# A repeater whose taps are all delayed keeps them, since it then drives nothing else.
# The new buffer shares the repeater's input, so the delayed taps lose nothing, and the macros hang on its net.
# With every tap on it the far repeater drove 12 loads and 42 fF and took 75 ps at the slow corner.
dict for {clock nodes} $trunk_nodes {
  set kept [lrange $nodes 0 0]
  foreach node [lrange $nodes 1 end] {
    lassign $node point net
    set driver [[$net getFirstOutput] getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delayed [lmap iterm $loads {
      expr {[string match *_delay_buffer* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {![string match ${clock}_trunk* [$driver getName]] || ![llength $delayed]
        || [llength $delayed] == [llength $loads]} {
      lappend kept $node
      continue
    }
    set local [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt [$net getName]_local [$driver getLocation]]
    [$local findITerm A] connect [[$driver findITerm A] getNet]
    set local_net [[$local findITerm Y] getNet]
    foreach iterm $delayed {
      $iterm connect $local_net
    }
    lappend kept [list $point $local_net]
    puts "cts: [llength $delayed] delayed taps of [$net getName] moved to [$local getName]"
  }
  dict set trunk_nodes $clock $kept
}

# Take delay cells out of the chain in front of a head, or make them smaller, while some pins are late
# The cells are the ones named after the chain, from the head back. Each step takes the change that the measured
# table predicts to bring the pins' mean nearest their targets at both corners, and the loop stops when the
# slow corner is within 5 ps or a step brings the pins no nearer.
proc trim_delay_cells {head pins clock targets name} {
  set head_pin [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]]
  set trims [dict merge [dict create "" {slow 0.0 fast 0.0}] $::delay_table]
  set means [mean_arrival $pins $clock]
  set errors [dict map {corner target} $targets {expr {[dict get $means $corner] - $target}}]
  set error [largest_error $errors]
  while {[dict get $errors slow] > 5.0} {
    set best ""
    set best_error $error
    set net [$head getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match ${name}_delay_buffer* [$driver getName]]} {
        break
      }
      set delays [dict get $::delay_table [[$driver getMaster] getName]]
      dict for {cell trim} $trims {
        set predicted [tcl::mathfunc::max {*}[lmap corner {slow fast} {
          expr {abs([dict get $errors $corner] - [dict get $delays $corner] + [dict get $trim $corner])}}]]
        if {$predicted < $best_error} {
          set best [list $driver $cell]
          set best_error $predicted
        }
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$best eq ""} {
      break
    }
    lassign $best driver cell
    if {$cell eq ""} {
      remove_clock_buffer $driver
      refresh [list $head_pin]
    } else {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      refresh [list [get_pins [$driver getName]/A] [get_pins [$driver getName]/Y]]
    }
    set means [mean_arrival $pins $clock]
    set errors [dict map {corner target} $targets {expr {[dict get $means $corner] - $target}}]
    set before $error
    set error [largest_error $errors]
    if {$error >= $before} {
      break
    }
  }
}

# Legalize the taps' delay cells and balance the taps again
# Legalizing spreads each tap's stacked delay cells over the nearby rows, and the cells' delays change with their
# neighbours' loads and slews, which left taps up to 28 ps later than the reference. Late taps have their delay
# cells trimmed, and early ones get more.
if {[dict size $taps]} {
  legalize
  estimate_parasitics -placement
  dict for {clock buffers} $taps {
    set reference [dict get $references $clock]
    set targets [mean_arrival [registers_below [[$reference findITerm Y] getNet]] $clock]
    foreach tap $buffers {
      trim_delay_cells [$tap findITerm A] [registers_below [[$tap findITerm Y] getNet]] $clock $targets [$tap getName]
    }
  }
  balance_taps $taps $references
}

# Hang each clock gate where its registers meet the mean of the ungated ones
# A gate's own delay and the tree below it are measured with the gate on the root, and its clock pin is planned
# that much ahead of the ungated registers' mean.
set ungated_means {}
foreach clock [dict keys $roots] {
  dict set ungated_means $clock [mean_of [lindex [::clock_arrival::measure $clock] 1]]
}
set late [dict create]
dict for {inst clock} $gates {
  set root [dict get $roots $clock]
  set iterm [$inst findITerm CLK]
  set sink [get_pins [$inst getName]/CLK]
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  $iterm connect $root
  refresh [list $sink]
  set gated_means [mean_arrival $registers $clock]
  set targets {}
  dict for {corner mean} [dict get $ungated_means $clock] {
    set below [expr {[dict get $gated_means $corner] - [pin_arrival $sink $clock $corner]}]
    dict set targets $corner [expr {$mean - $below}]
  }
  set joined [place_clock_pins [list $iterm] $sink $clock $root $targets [$inst getName]]
  puts [format "cts: clock gate %s with %d registers joined the tree at %.1f ps, planned at %.1f ps" [$inst getName] \
    [llength $registers] $joined [dict get $targets slow]]
  dict for {corner target} $targets {
    set lateness [expr {[pin_arrival $sink $clock $corner] - $target}]
    if {$lateness > [expr {[dict exists $late $clock $corner] ? [dict get $late $clock $corner] : 0.0}]} {
      dict set late $clock $corner $lateness
    }
  }
}

# Delay the ungated registers to meet gates that are late even on the root
# A gate and the tree below it take one stage more than the ungated tree, and no gate can join before the root.
dict for {clock lateness} $late {
  if {[dict get $lateness slow] < 5.0} {
    continue
  }
  set root [dict get $roots $clock]
  set heads [dict get $tree_heads $clock]
  set sink [get_pins [[[lindex $heads 0] getInst] getName]/A]
  set targets [dict map {corner value} $lateness {expr {[pin_arrival $sink $clock $corner] + $value}}]
  delay_clock_pins $heads $sink $clock $targets ${clock}_registers
  puts [format "cts: ungated registers of %s delayed by %.1f ps" $clock [dict get $lateness slow]]
}

# Leave the macros to the batch below where the plan asks for it
set batch_pins {}
if {$hang_macros eq "batch"} {
  set batch_pins $macro_pins
  set macro_pins {}
}

# Give each macro a driver next to its clock pins
# A clock pin of these macros loads 25 fF. Each driver starts on the root, where its pins get the earliest
# arrival that the tree can give them.
set drivers {}
dict for {inst iterms} $macro_pins {
  set clock [dict get $macro_clocks $inst]
  foreach iterm $iterms {
    $iterm connect [dict get $roots $clock]
  }
  set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  refresh $pins
  lassign [[lindex $iterms 0] getAvgXY] -> pin_x pin_y
  set driver [add_clock_buffer $iterms BUFx12f_ASAP7_75t_$clock_vt \
    [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_clock]
  refresh [list [get_pins [$driver getName]/A] [get_pins [$driver getName]/Y]]
  dict set drivers $inst [list $driver [lindex $pins 0]]
}

# Return the plan of each macro's clock pin at each corner
# Each pin is planned at the mean register arrival less the internal latency of its own view at that corner.
# The registers' means at each corner can be given, where they have been measured already.
proc macro_targets {inst clock {means {}}} {
  if {![dict size $means]} {
    set means [mean_of [lindex [::clock_arrival::measure $clock] 1]]
  }
  set master [[$inst getMaster] getName]
  set targets {}
  foreach {corner view} {slow SS fast FF} {
    dict set targets $corner [expr {[dict get $means $corner] - [internal_latency $master $view]}]
  }
  return $targets
}

# Delay all registers up to their plan, or further when a macro would be late even on the root
# A block's clock pin is planned its own insertion ahead of the registers, which the top's tree must reach
# first. The registers are delayed so that every pin can be reached 10 ps early and then buffered to plan. At
# the fast corner the register plan scales with the tree.
set late {}
dict for {clock plan} $register_plan {
  set means [mean_of [lindex [::clock_arrival::measure $clock] 1]]
  set lateness [expr {$plan - [dict get $means slow]}]
  dict set late $clock slow $lateness
  dict set late $clock fast [expr {$lateness * [dict get $means fast] / [dict get $means slow]}]
}
dict for {inst entry} $drivers {
  lassign $entry driver sink
  set clock [dict get $macro_clocks $inst]
  dict for {corner target} [macro_targets $inst $clock] {
    set lateness [expr {[pin_arrival $sink $clock $corner] - $target + 10.0}]
    if {$lateness > [expr {[dict exists $late $clock $corner] ? [dict get $late $clock $corner] : 0.0}]} {
      dict set late $clock $corner $lateness
    }
  }
}
dict for {clock lateness} $late {
  if {![dict exists $lateness slow] || [dict get $lateness slow] < 5.0} {
    continue
  }
  if {![dict exists $lateness fast]} {
    dict set lateness fast 0.0
  }
  set root [dict get $roots $clock]
  set driver_pins [lmap entry [dict values $drivers] {[lindex $entry 0] findITerm A}]
  set heads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $driver_pins $iterm] < 0} {
      lappend heads $iterm
    }
  }
  set sink [get_pins [[[lindex $heads 0] getInst] getName]/[[[lindex $heads 0] getMTerm] getName]]
  set targets [dict map {corner value} $lateness {expr {[pin_arrival $sink $clock $corner] + $value}}]
  delay_clock_pins $heads $sink $clock $targets ${clock}_all_registers
  puts [format "cts: all registers of %s delayed by %.1f ps" $clock [dict get $lateness slow]]
}

# Hang each macro's driver where its pins meet their plan
dict for {inst entry} $drivers {
  lassign $entry driver sink
  set clock [dict get $macro_clocks $inst]
  set targets [macro_targets $inst $clock]
  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_clock
  set joined [place_clock_pins [list [$driver findITerm A]] $sink $clock [dict get $roots $clock] $targets $name]
  puts [format "cts: macro %s joined the tree at %.1f ps, planned at %.1f ps" [$inst getName] $joined \
    [dict get $targets slow]]
}

# Return the delay cells whose delays bring an error nearest zero at both corners
proc choose_delay_cells {errors} {
  set chain {}
  set score [largest_error $errors]
  while {[llength $chain] < 8} {
    set best ""
    dict for {cell delays} $::delay_table {
      set after [dict map {corner error} $errors {expr {$error + [dict get $delays $corner]}}]
      set value [largest_error $after]
      if {$value < $score} {
        set best $cell
        set best_errors $after
        set score $value
      }
    }
    if {$best eq ""} {
      break
    }
    lappend chain $best
    set errors $best_errors
  }
  return $chain
}

# Hang the macros and blocks in one batch
# Each timing query after a change costs seconds at the top, so each step below changes every pin first and
# reads the arrivals after. A driver at each macro's clock pins, fed by a buffer at a trunk node, joins the
# latest trunk net that still leaves room for the plan, and delay cells from the measured table make up the rest
# at both corners.
if {[dict size $batch_pins]} {

  # Give each trunk node a buffer of its own for the macros
  # On the trunk's nets, the macros' branch buffers slowed each stage toward the far banks by 5 to 10 ps, and
  # moved the balanced taps by as much again. A macro that the node's buffer would make late still joins the node's
  # own net, since the next earlier node can be 300 um away.
  set macro_nodes {}
  set node_buffers {}
  dict for {clock nodes} $trunk_nodes {
    set count 0
    foreach node $nodes {
      lassign $node point net
      set buffer [new_clock_buffer BUFx16f_ASAP7_75t_$clock_vt ${clock}_node[incr count] $point]
      [$buffer findITerm A] connect $net
      lappend node_buffers $buffer
      dict lappend macro_nodes $clock [list $point [[$buffer findITerm Y] getNet]] $node
    }
  }
  set means {}
  foreach clock [dict keys $roots] {
    dict set means $clock [mean_of [lindex [::clock_arrival::measure $clock] 1]]
  }
  set items {}
  dict for {inst iterms} $batch_pins {
    set clock [dict get $macro_clocks $inst]
    lassign [[lindex $iterms 0] getAvgXY] -> pin_x pin_y
    set pin [list $pin_x $pin_y]
    set nearest [lindex [lsort -real -index 1 [lmap node [dict get $macro_nodes $clock] {
      list $node [distance [lindex $node 0] $pin]}]] 0 0]
    foreach iterm $iterms {
      $iterm connect [lindex $nearest 1]
    }
    set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_clock
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    set driver [add_clock_buffer $iterms BUFx12f_ASAP7_75t_$clock_vt $location $name]
    set node_location [lmap value [lindex $nearest 0] {expr {double($value) / $dbu}}]
    set branch [add_clock_buffer [list [$driver findITerm A]] BUFx12f_ASAP7_75t_$clock_vt $node_location ${name}_branch]
    set targets [macro_targets $inst $clock [dict get $means $clock]]
    set sink [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
    dict set items $inst [list $driver $sink $clock $targets $name $location [lindex $nearest 0] $branch]
  }
  estimate_parasitics -placement

  # Choose each driver's trunk net from the arrivals of this one state
  # A net farther from the pin is assumed to add 0.4 ps/um of wire ahead of the driver.
  set node_arrivals {}
  dict for {clock nodes} $macro_nodes {
    foreach node $nodes {
      set net [lindex $node 1]
      dict set node_arrivals $net [pin_arrival [get_pins [[[$net getFirstOutput] getInst] getName]/Y] $clock slow]
    }
  }
  set choices {}
  dict for {inst item} $items {
    lassign $item driver sink clock targets name location point branch
    set net [[$branch findITerm A] getNet]
    set offset [expr {[pin_arrival $sink $clock slow] - [dict get $node_arrivals $net]}]
    set pin [lmap value $location {expr {round($value * $dbu)}}]
    set current [distance $point $pin]
    set nodes [dict get $macro_nodes $clock]
    set chosen [lindex $nodes 0 1]
    foreach node $nodes {
      lassign $node node_point candidate
      set arrival [dict get $node_arrivals $candidate]
      set predicted [expr {$arrival + $offset + 0.4 * ([distance $node_point $pin] - $current)}]
      if {$predicted <= [dict get $targets slow] - 5.0 && $arrival > [dict get $node_arrivals $chosen]} {
        set chosen $candidate
      }
    }
    dict set choices $inst $chosen
  }
  set node_points {}
  foreach node [concat {*}[dict values $macro_nodes]] {
    dict set node_points [lindex $node 1] [lindex $node 0]
  }
  dict for {inst net} $choices {
    set branch [lindex [dict get $items $inst] 7]
    [$branch findITerm A] connect $net
    $branch setLocation {*}[dict get $node_points $net]
  }

  # Remove the node buffers that no macro chose
  foreach buffer $node_buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement

  # Add delay cells in front of each driver, in three rounds
  # Each round plans the pins again from the registers' mean, which the new branches move.
  set heads [dict map {inst item} $items {[lindex $item 0] findITerm A}]
  for {set round 0} {$round < 3} {incr round} {
    foreach clock [dict keys $roots] {
      dict set means $clock [mean_of [lindex [::clock_arrival::measure $clock] 1]]
    }
    dict for {inst item} $items {
      set clock [lindex $item 2]
      dict set items $inst [lreplace $item 3 3 [macro_targets $inst $clock [dict get $means $clock]]]
    }
    if {![dict size $::delay_table]} {
      set first [lindex [dict keys $items] 0]
      lassign [dict get $items $first] driver sink clock targets name location
      set head [dict get $heads $first]
      measure_delay_cells [list $head] [list [get_pins [$driver getName]/A]] $sink $clock $location $name
    }
    set chains {}
    dict for {inst item} $items {
      lassign $item driver sink clock targets
      set errors [dict map {corner target} $targets {expr {[pin_arrival $sink $clock $corner] - $target}}]
      dict set chains $inst [choose_delay_cells $errors]
    }
    dict for {inst chain} $chains {
      lassign [dict get $items $inst] driver sink clock targets name location
      foreach cell $chain {
        set buffer [add_clock_buffer [list [dict get $heads $inst]] $cell $location ${name}_delay]
        dict set heads $inst [$buffer findITerm A]
      }
    }
    estimate_parasitics -placement
  }
  dict for {inst item} $items {
    lassign $item driver sink clock targets
    puts [format "cts: macro %s at %.1f / %.1f ps, planned at %.1f / %.1f ps, joined at %.1f ps" [$inst getName] \
      [pin_arrival $sink $clock slow] [pin_arrival $sink $clock fast] [dict get $targets slow] [dict get $targets fast] \
      [dict get $node_arrivals [dict get $choices $inst]]]
  }

  # Legalize the delay cells and the macros' drivers, and trim the chains of the late pins
  # Behind a branch's long wire the slow input edge makes a delay cell up to a third slower than in the table.
  legalize
  estimate_parasitics -placement
  foreach clock [dict keys $roots] {
    dict set means $clock [mean_of [lindex [::clock_arrival::measure $clock] 1]]
  }
  dict for {inst item} $items {
    lassign $item driver sink clock targets name
    trim_delay_cells [$driver findITerm A] [list $sink] $clock [macro_targets $inst $clock [dict get $means $clock]] $name
  }
}

# Time the built tree with the port budgets at the mean register arrival
set ::clock_tree_built 1
read_sdc constraints/$design.flow.sdc
estimate_parasitics -placement
set main_clock [get_name [lindex [all_clocks] 0]]
report_clock_plan $reports/cts_clock_before_repair.txt $main_clock
puts "cts: [exec cat $reports/cts_clock_before_repair.txt]"
write_db $out_dir/cts_tree.odb

# Report the register arrivals by region, behind a clock gate or not, before repair
# The registers and their arrivals are those that the clock report above measured.
set groups [dict create]
dict for {pin corners} [lindex [::clock_arrival::measure $main_clock] 1] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set group [$inst getGroup]
  set key [expr {$group eq "NULL" ? "outside" : [[$group getRegion] getName]}]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set gated ungated
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated gated
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict lappend groups "$key $gated" [expr {[dict get $corners slow] * 1e12}]
}
set report [open $reports/cts_tree_arrivals.txt w]
puts $report [format "%-22s %6s %8s %8s %8s" "registers at SS" count min mean max]
foreach key [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $key]]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $key [llength $times] [lindex $times 0] \
    [expr {$total / [llength $times]}] [lindex $times end]]
}
close $report
puts "cts: [exec cat $reports/cts_tree_arrivals.txt]"

# Repair setup and hold at both corners, hold to the level's margin
source flow/$design/backend.tcl
protect_block_inputs
repair_timing -setup -repair_tns 100 -max_passes 10
# Go on when hold repair runs out of buffers (RSZ-0060), so that the misses are reported and judged
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15} message]} {
  puts "cts: hold repair stopped: $message"
}
legalize
if {$improve_wires} {
  improve_wires
}
check_placement -verbose
estimate_parasitics -placement

# Report the clock, the worst paths and the slack at each corner
report_clock_plan $reports/cts_clock.txt $main_clock
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $reports/cts_skew_$corner.rpt
  report_clock_latency -scenes $corner >> $reports/cts_skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_corner_slack $reports/cts_timing.txt
puts "cts: [exec cat $reports/cts_timing.txt $reports/cts_clock.txt]"

write_db $out_dir/cts.odb
