# Routed nets that the incremental router cannot take in

# Return the workers of one axis that hold a coordinate, for the router's first three iterations
# A worker covers seven global routing cells, from the iteration's offset, and its edges belong to both sides.
proc route_access_workers {lines coordinate} {
  set cell [lsearch -sorted -integer -bisect $lines $coordinate]
  set cells [list [expr {max($cell, 0)}]]
  if {$cell > 0 && [lindex $lines $cell] == $coordinate} {
    lappend cells [expr {$cell - 1}]
  }
  set workers {}
  foreach offset {0 -2 -5} {
    foreach cell $cells {
      lappend workers "$offset:[expr {($cell - $offset) / 7}]"
    }
  }
  return [lsort -unique $workers]
}

# Return the workers that hold a point, as pairs of the x and y workers of each iteration
proc route_access_point_workers {x y} {
  set workers {}
  foreach x_worker [route_access_workers $::route_access_x $x] {
    lassign [split $x_worker :] x_offset x_index
    foreach y_worker [route_access_workers $::route_access_y $y] {
      lassign [split $y_worker :] y_offset y_index
      if {$x_offset == $y_offset} {
        lappend workers "$x_offset:$x_index:$y_index"
      }
    }
  }
  return $workers
}

# Map a point of a master into the block
proc route_access_place {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    MX { return [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]] }
    MY { return [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]] }
    R180 { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
  }
  error "route_access: [$inst getName] has orientation [$inst getOrient]"
}

# Tell whether a routed wire touches a pin in a worker that holds none of the pin's access points
# A block's or a port's pin has no points in the catalog. Its access points lie on its shapes, so it counts as
# reached only where its shapes lie wholly inside the worker of the contact.
proc route_access_missed {pin wire_points runs points} {
  set shapes {}
  if {[string match *dbBTerm $pin]} {
    set inst ""
    set reached all
    foreach bpin [$pin getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    set inst [$pin getInst]
    set reached [expr {[[$inst getMaster] isBlock] ? "all" : "any"}]
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          continue
        }
        lassign [route_access_place $inst [$box xMin] [$box yMin]] x0 y0
        lassign [route_access_place $inst [$box xMax] [$box yMax]] x1 y1
        lappend shapes [list [[$box getTechLayer] getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }

  # Find the wire's points on the pin
  set touched {}
  foreach point $wire_points {
    lassign $point layer x y
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$layer eq $shape_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend touched $point
        break
      }
    }
  }
  if {![llength $touched]} {
    return 0
  }

  # Place the pin's access points, or its shapes' corners
  set access {}
  if {$reached eq "all"} {
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      lappend access [list $x0 $y0] [list $x1 $y1]
    }
  } else {
    set ids {}
    foreach point [$pin getPrefAccessPoints] {
      lappend ids {*}[dict get $runs [$point getId]]
    }
    foreach id [lsort -unique -integer $ids] {
      lappend access [route_access_place $inst {*}[dict get $points $id]]
    }
  }
  if {![llength $access]} {
    return 1
  }
  set access_workers [lmap point $access {route_access_point_workers {*}$point}]

  # Check every worker that holds a contact
  foreach point $touched {
    lassign $point layer x y
    foreach worker [route_access_point_workers $x $y] {
      set inside [lmap workers $access_workers {expr {$worker in $workers}}]
      if {($reached eq "any" && 1 ni $inside) || ($reached eq "all" && 0 in $inside)} {
        return 1
      }
    }
  }
  return 0
}

# Return the routed nets whose wires touch a pin outside the workers of its access points
# In its first three iterations on a routed database the detailed router works every worker in incremental mode.
# A worker then takes in each pin that a routed wire of its net touches inside the worker, and stops with DRT-1231
# when none of that pin's access points lies inside the worker too. The route stage leaves such wires where it
# reached a long pin, such as the scan flops' SE bar, at the far end from its access points, and where a wire ends
# exactly on a worker boundary. The ECO takes the wires off these nets, so that the router routes them again.
proc nets_off_access {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set ::route_access_x [$grid getGridX]
  set ::route_access_y [$grid getGridY]

  # Group the access points of the catalog by pin
  # The router writes one run of consecutive points for each pin of each placement pattern, so a pin's preferred
  # point leads to all the points of its pattern.
  set count [llength [$block getAccessPoints]]
  set previous ""
  set run {}
  set runs [dict create]
  set points [dict create]
  for {set id 1} {$id <= $count + 1} {incr id} {
    set key ""
    if {$id <= $count} {
      set point [odb::dbAccessPoint_getAccessPoint $block $id]
      set pin [$point getMPin]
      set key [expr {$pin eq "NULL" ? "port $id" : "[[$pin getMaster] getName] [$pin getId]"}]
      dict set points $id [$point getPoint]
    }
    if {$key ne $previous && [llength $run]} {
      foreach member $run {
        dict set runs $member $run
      }
      set run {}
    }
    lappend run $id
    set previous $key
  }

  # Collect every point of each routed wire with its layers
  set decoder [odb::dbWireDecoder]
  set flagged {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set layer ""
    set wire_points {}
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                        $::odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set last [lrange [$decoder getPoint] 0 1]
        lappend wire_points [list $layer {*}$last]
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend wire_points [list $bottom {*}$last] [list $top {*}$last]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }

    # Check each pin that the wire touches
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
    }
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
    foreach pin $pins {
      if {[route_access_missed $pin $wire_points $runs $points]} {
        lappend flagged $net
        break
      }
    }
  }
  set flagged [lsort -unique $flagged]
  puts "route_access: [llength $flagged] routed nets touch a pin outside the workers of its access points"
  return $flagged
}
