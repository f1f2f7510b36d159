# Region lifting and legalization

# Take the regions off the block, and return what restore_regions needs to make them again
proc lift_regions {} {
  set block [ord::get_db_block]
  set lifted {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members {}
    foreach group [$region getGroups] {
      lappend members {*}[$group getInsts]
    }
    lappend lifted [list [$region getName] [$region getRegionType] $boxes $members]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $lifted
}

# Make the lifted regions again, each with its own members
proc restore_regions {lifted} {
  set block [ord::get_db_block]
  foreach entry $lifted {
    lassign $entry name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}

# Legalize placed cells with the regions lifted
# Once every unit stands in its region, the regions only make things worse. When one cell of a region finds no
# site near it, the legalizer takes up every cell of that region and lays them out again from its edges, which
# moved the far banks' and finalize's cells 5 um on average and cost the top 40 ps.
# Cells then join the region that they stand in, since a few land just outside their own.
proc legalize {args} {
  set lifted [lift_regions]
  detailed_placement {*}$args
  rejoin_regions $lifted
}

# Shorten the wires of a legal placement, with the clock tree's cells and the port buffers held in place
# Spreading the units into their regions row by row, and legalizing repair's buffers among full rows, leaves the
# wires far longer than the detailed placer's own swaps and moves do. Left free, the port buffers of rs_bytes
# moved 46 to 65 um from their pins towards their loads. A port buffer is the only cell on its port's net.
proc improve_wires {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {([$iterm isOutputSignal] && [$net getSigType] eq "CLOCK") || ([llength [$net getBTerms]] && [llength [$net getITerms]] == 1)} {
        lappend held $inst
        break
      }
    }
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  puts "legalize: [llength $held] clock and port cells held while the wires are shortened"
  set lifted [lift_regions]
  improve_placement
  rejoin_regions $lifted
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Make the lifted regions again, each with the members that stand inside it
proc rejoin_regions {lifted} {
  set members {}
  foreach entry $lifted {
    foreach inst [lindex $entry 3] {
      set box [$inst getBBox]
      lappend members [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set placed {}
  foreach entry $lifted {
    lassign $entry name type boxes
    set inside {}
    set outside {}
    foreach member $members {
      lassign $member inst x_min y_min x_max y_max
      set found 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {$x_min >= $x0 && $x_max <= $x1 && $y_min >= $y0 && $y_max <= $y1} {
          set found 1
          break
        }
      }
      if {$found} {
        lappend inside $inst
      } else {
        lappend outside $member
      }
    }
    lappend placed [list $name $type $boxes $inside]
    set members $outside
  }
  restore_regions $placed
  if {[llength $members]} {
    puts "legalize: [llength $members] cells left their regions"
  }
}
