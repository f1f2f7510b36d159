# Power grid
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the straps on the lane's grid
# Straps are given from the die origin of a lane. The top anchors them at its lanes, so that its M9 straps run
# exactly over the lanes' M9 straps. M9 straps of each net repeat every 5.4 um, so that every row segment of
# 4.3 um or more between macros crosses both nets. The M8 straps follow the rails and are added after pdngen.
set m9_pitch 5.4
set m9_offset 2.0
set m9_width 1.6
set m9_spacing 1.1
set anchor_x 0
set anchor_y 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getOrigin] anchor_x anchor_y
    break
  }
}
set core [$block getCoreArea]
set m9_start [expr {fmod(double($anchor_x) / $dbu + $m9_offset - double([$core xMin]) / $dbu, $m9_pitch)}]
if {$m9_start < 0} {
  set m9_start [expr {$m9_start + $m9_pitch}]
}

# Build the core grid: rails on M1 and M2, straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_start

# Join rails and straps with stacked vias
# The stacks from the rails are kept two cuts wide, so that they block few tracks on M3 to M7. Every connection
# to M9 spaces its cuts 114 nm apart, which also keeps the stacks' V6 cuts apart as the rule deck wants, because
# pdngen's own arrays there break V6 spacing and the M8 to M9 wire checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# Drop stacked vias from M9 onto the SRAMs' M4 supply pins
# The stacks are three cuts wide, because wider ones break the rule deck's maximum widths of M5 and M7 across
# their direction.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fake* $master] && [lsearch $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 3 -cut_pitch 0.114

pdngen

# Land the SRAM stacks on pads one track shorter than the pin
# pdngen fills the whole 96 nm height of each M4 supply pin with the stack's pad. The rule deck's M4.W.3 forbids an
# M4 shape whose height is an even multiple of 24 nm, so such a pad is legal only where the pin is drawn with it,
# and a level that holds this one as a block does not draw its macros' pins. Each pad keeps the pin's lower edge
# and ends 24 nm below its upper edge, which leaves the V4 cuts inside it, 12 nm from its top.
set m4 [[ord::get_db_tech] findLayer M4]
set track [expr {round(0.024 * $dbu)}]

# Collect the SRAM supply pins whose height is an even number of tracks
set supply_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $m4 && ([$rect dy] / $track) % 2 == 0} {
        lappend supply_pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

# Swap the via of every stack on such a pin for a short one
set short_vias [dict create]
set shortened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m4} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach pin $supply_pins {
        lassign $pin x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
          continue
        }

        # Build the short via once for each via and offset from the pin
        set low [expr {$y0 - $y}]
        set high [expr {$y1 - $track - $y}]
        set key [list [$via getName] $low $high]
        if {![dict exists $short_vias $key]} {
          set short [odb::dbVia_create $block "[$via getName]_short[dict size $short_vias]"]
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer eq $m4} {
              odb::dbBox_create $short $layer [$shape xMin] $low [$shape xMax] $high
            } else {
              if {[$layer getType] eq "CUT" && ([$shape yMin] < $low || [$shape yMax] > $high)} {
                utl::error FLW 6 "[$via getName] has a cut outside the short M4 pad at ($x, $y)"
              }
              odb::dbBox_create $short $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
          dict set short_vias $key $short
        }

        odb::dbSBox_create $swire [dict get $short_vias $key] $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr shortened
        break
      }
    }
  }
}
puts "pdn: $shortened stacks land on SRAM supply pins with pads one track short"

# Keep via stacks out of the band in front of each SRAM's signal pins
# The band was added when detailed routing found no path out of 28 SRAM pins (DRT-0255). Their cause was the
# macros' half-pitch offset from the M4 tracks, and no run has yet shown whether the band is still needed. It is
# the level's clearance outside the pin edge and a third of it inside. The rails' own M1 to M2 vias stay.
source flow/$design/backend.tcl
set removed 0
if {$macro_pin_clearance > 0} {
  set outside [expr {round($macro_pin_clearance * $dbu)}]
  set inside [expr {$outside / 3}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pin_x [[$iterm getBBox] xMin]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    if {$mean - [$box xMin] < [$box xMax] - $mean} {
      lappend bands [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]
    } else {
      lappend bands [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]]
    }
  }
  set kept_layers {M1 M2 M8 M9}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [$via getBottomLayer]
          lassign [$box getViaXY] x y
        } else {
          set layer [$box getTechLayer]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[lsearch $kept_layers [$layer getName]] >= 0} {
          continue
        }

        # Test the centre, which every via and pad of one stack shares, so that a stack goes whole or stays whole
        foreach band $bands {
          lassign $band x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "pdn: $removed via and pad shapes taken out of the SRAM pin bands"

# Find the SRAMs
set tech [ord::get_db_tech]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend sram_boxes [$inst getBBox]
  }
}

# Return the shapes of a placed via on one layer, in block coordinates
proc via_shapes {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] via_x via_y
  set shapes {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      lappend shapes [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
        [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
    }
  }
  return $shapes
}

# Copy a via stack up to M8, shifted by dx, with its M8 level moved by rise
# A copy that rises gets one M7 bar over its V6 and V7 cuts, since the rule deck allows no bend in M7.
proc copy_stack {wire parts dx rise} {
  upvar tech tech
  set m7 [$tech findLayer M7]
  set bar {}
  foreach box $parts {
    if {![$box isVia]} {
      set layer [$box getTechLayer]
      set dy [expr {[$layer getName] eq "M8" ? $rise : 0}]
      odb::dbSBox_create $wire $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] DRCFILL
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    set bottom [[$via getBottomLayer] getName]
    if {$bottom eq "M8"} {
      continue
    }
    set dy [expr {$bottom eq "M7" ? $rise : 0}]
    foreach shape [via_shapes $box $m7] {
      lassign $shape x0 y0 x1 y1
      lappend bar [list $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]]
    }
    lassign [$box getViaXY] via_x via_y
    odb::dbSBox_create $wire $via [expr {$via_x + $dx}] [expr {$via_y + $dy}] STRIPE
  }
  if {$rise != 0} {
    set x0 [tcl::mathfunc::min {*}[lmap shape $bar {lindex $shape 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap shape $bar {lindex $shape 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap shape $bar {lindex $shape 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $bar {lindex $shape 3}]]
    odb::dbSBox_create $wire $m7 [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1 DRCFILL
  }
}

# Index pdngen's via stacks by their centres
set stacks [dict create VDD {} VSS {}]
if {$dense_grid} {
  set v1 [$tech findLayer V1]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[llength [via_shapes $box $v1]]} {
            continue
          }
          lassign [$box getViaXY] x y
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        dict update stacks $net_name net_stacks {
          dict lappend net_stacks "$x $y" $box
        }
      }
    }
  }
}

# Lay an M8 strap over every rail, on the rail's net
# pdngen builds no via stack through its own M8 straps, and no via between parallel shapes, so the straps are
# drawn here. Each one is centred on a rail, so that the stacks from that rail pass through metal of their own
# net. A strap runs as far as its rail, and on over an SRAM that the rail stops at. It is cut 0.12 um clear of
# every M8 via pad that it does not wholly cover, since the rule deck does not tell the nets apart. Pieces
# shorter than 1 um, or with no M9 strap of their own net above them, are left out. The dense grid widens the
# straps from 0.2 to 0.23 um, which leaves the rule deck's 40 nm between neighbours.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set m8_width [expr {$dense_grid ? 0.23 : 0.2}]
set half [expr {round($m8_width * $dbu / 2)}]
set clearance [expr {round(0.12 * $dbu)}]
set min_piece [expr {round(1.0 * $dbu)}]
set sram_reach [expr {round(5.0 * $dbu)}]
set block_keepouts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend block_keepouts [list any [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
}

# Sort the M8 via pads into rows of 1 um, so that each rail looks only at the pads near it
set bucket [expr {round(1.0 * $dbu)}]
set keepouts [dict create]
proc add_keepout {owner x0 y0 x1 y1} {
  upvar keepouts keepouts bucket bucket
  for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
    dict lappend keepouts $row [list $owner $x0 $y0 $x1 $y1]
  }
}

set m9_spans [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [via_shapes $box $m8] {
          add_keepout $net_name {*}$shape
        }
      } elseif {[$box getTechLayer] eq $m8} {
        add_keepout $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      } elseif {[$box getTechLayer] eq $m9} {
        dict lappend m9_spans $net_name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

proc add_m8_piece {wire net_name x_low x_high y_low y_high} {
  upvar m8 m8 min_piece min_piece m9_spans m9_spans
  if {$x_high - $x_low < $min_piece} {
    return 0
  }
  foreach span [dict get $m9_spans $net_name] {
    if {min($x_high, [lindex $span 1]) - max($x_low, [lindex $span 0]) >= 200} {
      odb::dbSBox_create $wire $m8 $x_low $y_low $x_high $y_high STRIPE
      return 1
    }
  }
  return 0
}

set m8_boxes [dict create VDD {} VSS {}]
set rail_spans [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        set rail_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set span [list [$box xMin] [$box xMax]]
        if {[dict exists $rails $rail_y]} {
          lassign [dict get $rails $rail_y] x0 x1
          set span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
        }
        dict set rails $rail_y $span
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  dict for {rail_y span} $rails {
    set y_low [expr {$rail_y - $half}]
    set y_high [expr {$rail_y + $half}]

    # Carry the strap on over an SRAM that ends its rail
    lassign $span strap_low strap_high
    foreach box $sram_boxes {
      if {[$box yMin] > $y_low || [$box yMax] < $y_high} {
        continue
      }
      if {[$box xMin] >= $strap_high && [$box xMin] - $strap_high < $sram_reach} {
        set strap_high [$box xMax]
      }
      if {[$box xMax] <= $strap_low && $strap_low - [$box xMax] < $sram_reach} {
        set strap_low [$box xMin]
      }
    }
    set nearby $block_keepouts
    for {set row [expr {($y_low - $clearance) / $bucket}]} {$row <= ($y_high + $clearance) / $bucket} {incr row} {
      if {[dict exists $keepouts $row]} {
        lappend nearby {*}[dict get $keepouts $row]
      }
    }
    set cuts {}
    foreach keepout $nearby {
      lassign $keepout owner x0 y0 x1 y1
      set inside [expr {$owner eq $net_name && $y0 >= $y_low && $y1 <= $y_high}]
      if {!$inside && $y1 + $clearance > $y_low && $y0 - $clearance < $y_high} {
        lappend cuts [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
      }
    }
    set x $strap_low
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      set cut_low [expr {min($cut_low, $strap_high)}]
      if {$cut_low > $x && [add_m8_piece $wire $net_name $x $cut_low $y_low $y_high]} {
        dict lappend m8_boxes $net_name [list $x $y_low $cut_low $y_high]
      }
      set x [expr {max($x, $cut_high)}]
    }
    if {$x < $strap_high && [add_m8_piece $wire $net_name $x $strap_high $y_low $y_high]} {
      dict lappend m8_boxes $net_name [list $x $y_low $strap_high $y_high]
    }
  }
  dict set rail_spans $net_name $rails
  puts "pdn: [llength [dict get $m8_boxes $net_name]] M8 straps on $net_name"
}

# Join the rail ends to the M8 straps
# A rail can run over 3 um past its last stack, at an SRAM's halo or at the core edge, and the clock drivers of the
# SRAM and of the clock port sit at such ends. Copies of the nearest stack, 0.3 and 0.9 um in from each end and
# without their V8 level, join the end to the M8 strap above it.
if {$dense_grid} {
  set end_reach [expr {round(0.25 * $dbu)}]
  set pad_half [expr {round(0.1 * $dbu)}]
  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set count 0
    dict for {rail_y span} [dict get $rail_spans $net_name] {
      set rail_stacks {}
      dict for {centre parts} [dict get $stacks $net_name] {
        lassign $centre x y
        if {$y == $rail_y && $x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          lappend rail_stacks $x
        }
      }
      if {[llength $rail_stacks] == 0} {
        continue
      }
      set rail_stacks [lsort -integer $rail_stacks]
      foreach {end nearest direction} [list [lindex $span 0] [lindex $rail_stacks 0] 1 [lindex $span 1] [lindex $rail_stacks end] -1] {
        foreach inset {0.3 0.9} {
          set x [expr {$end + $direction * round($inset * $dbu)}]
          if {abs($x - $nearest) < $end_reach} {
            continue
          }
          foreach strap [dict get $m8_boxes $net_name] {
            lassign $strap x0 y0 x1 y1
            if {$x - $pad_half >= $x0 && $x + $pad_half <= $x1 && $rail_y > $y0 && $rail_y < $y1} {
              copy_stack $wire [dict get $stacks $net_name "$nearest $rail_y"] [expr {$x - $nearest}] 0
              incr count
              break
            }
          }
        }
      }
    }
    puts "pdn: $count stacks join the rail ends of $net_name"
  }
}

# Drop stacks from the M8 straps onto the SRAM pins between the M9 straps
# The drop solver draws an SRAM's current from the middle of each supply pin, which pdngen's stacks under the M9
# straps reach through up to 4 um of M4. These stacks sit 0.33 um apart along each pin. Each one lands on the
# nearest M8 strap of its net, up to 0.3 um from the pin, and rises to it on M7.
if {$dense_grid} {
  set stack_pitch [expr {round(0.33 * $dbu)}]
  set pad_half [expr {round(0.141 * $dbu)}]
  set max_rise [expr {round(0.3 * $dbu)}]
  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set count 0
    set pins [dict create]
    dict for {centre parts} [dict get $stacks $net_name] {
      lassign $centre x y
      foreach box $sram_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict lappend pins $y $x
        }
      }
    }
    dict for {pin_y pin_stacks} $pins {
      set pin_stacks [lsort -integer $pin_stacks]
      set template [dict get $stacks $net_name "[lindex $pin_stacks 0] $pin_y"]
      for {set index 1} {$index < [llength $pin_stacks]} {incr index} {
        set gap_low [expr {[lindex $pin_stacks [expr {$index - 1}]] + $stack_pitch}]
        set gap_high [expr {[lindex $pin_stacks $index] - $stack_pitch}]
        for {set x $gap_low} {$x <= $gap_high} {incr x $stack_pitch} {
          set rise ""
          foreach strap [dict get $m8_boxes $net_name] {
            lassign $strap x0 y0 x1 y1
            set offset [expr {($y0 + $y1) / 2 - $pin_y}]
            if {$x - $pad_half >= $x0 && $x + $pad_half <= $x1 && abs($offset) <= $max_rise \
                && ($rise eq "" || abs($offset) < abs($rise))} {
              set rise $offset
            }
          }
          if {$rise ne ""} {
            copy_stack $wire $template [expr {$x - [lindex $pin_stacks 0]}] $rise
            incr count
          }
        }
      }
    }
    puts "pdn: $count stacks join the M8 straps of $net_name to its SRAM pins"
  }
}

# Join the M8 straps to the M9 straps of their net
# Single V8 cuts at a pitch of 114 nm fill each crossing, 40 nm inside the M9 strap, and keep 58 nm from the
# cuts that pdngen's stacks already placed there.
set v8 [$tech findLayer V8]
set via89 [$tech findVia VIA89]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_clearance [expr {round(0.098 * $dbu)}]
set cut_margin [expr {round(0.06 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set placed [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach shape [via_shapes $box $v8] {
        lassign $shape x0 y0 x1 y1
        set cut_y [expr {($y0 + $y1) / 2}]
        dict lappend placed [expr {$cut_y / 100}] [list [expr {($x0 + $x1) / 2}] $cut_y]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach strap [dict get $m8_boxes $net_name] {
    lassign $strap x0 y0 x1 y1
    set rows [expr {($y1 - $y0 - 40) / $cut_pitch + 1}]
    foreach span [dict get $m9_spans $net_name] {
      lassign $span span_left span_right span_bottom span_top
      set left [expr {max($span_left, $x0) + $cut_margin}]
      set right [expr {min($span_right, $x1) - $cut_margin}]
      if {$right < $left} {
        continue
      }
      set columns [expr {($right - $left) / $cut_pitch + 1}]
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {($y0 + $y1) / 2 + round(($row - ($rows - 1) / 2.0) * $cut_pitch)}]
        if {$y - $cut_margin < $span_bottom || $y + $cut_margin > $span_top} {
          continue
        }
        for {set column 0} {$column < $columns} {incr column} {
          set x [expr {($left + $right) / 2 + round(($column - ($columns - 1) / 2.0) * $cut_pitch)}]
          set free 1
          foreach cut_row [list [expr {$y / 100 - 1}] [expr {$y / 100}] [expr {$y / 100 + 1}]] {
            if {![dict exists $placed $cut_row]} {
              continue
            }
            foreach other [dict get $placed $cut_row] {
              if {abs([lindex $other 0] - $x) < $cut_clearance && abs([lindex $other 1] - $y) < $cut_clearance} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            odb::dbSBox_create $wire $via89 $x $y STRIPE
            incr count
          }
        }
      }
    }
  }
  puts "pdn: $count V8 cuts join the M8 straps of $net_name"
}

# Bring the lane's supply out on its M8 straps too
if {[llength $::env(BLOCKS)] == 0} {
  foreach net_name {VDD VSS} {
    set port [lindex [[$block findNet $net_name] getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach strap [dict get $m8_boxes $net_name] {
      odb::dbBox_create $pin $m8 {*}$strap
    }
    $pin setPlacementStatus FIRM
  }
}

# Run the top's M9 straps across the lanes
# pdngen keeps the core grid off hardened blocks, so the straps stop at the lane column. Each lane's M9 straps lie
# exactly under the top's, and its own vias drop them onto its M8 straps, so one strap over each pair of lane pins
# joins the grid across the column and the gap between lanes 1 and 2.
set spans [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 3 "[$inst getName] must be placed R0 to meet the top's straps"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m9} {
          dict set spans [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]] [$net getName]
        }
      }
    }
  }
}
dict for {span net} $spans {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire $m9 [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax] STRIPE
}
if {[dict size $spans]} {
  puts "pdn: [dict size $spans] M9 straps run across the lanes"
}

# Check that every supply pin reaches the grid
set_wire_parasitics
check_power_grid -net VDD -error_file $out_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $out_dir/reports/pdn_VSS.rpt

write_db $out_dir/pdn.odb
