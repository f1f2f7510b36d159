# Abstract and timing model of the routed block at one corner

# Read the libraries with the routed blocks' own views
# The blocks' placement abstracts keep their clocks ideal, which would leave their insertion delay out of the model.
set routed_blocks 1
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/views

read_db $out_dir/final.odb
set block [ord::get_db_block]

# Time the block without drivers on its extracted wires
# A driving cell on the clock port would be counted into every arc of the model.
read_sdc constraints/$design.view.sdc
read_spef $out_dir/final.spef
set view $out_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# State the block's own insertion in the model's header
# The model's clock tree paths span the macros' pins too, which are planned ahead of the registers. The parent
# plans the block's clock pin by the mean arrival at the registers alone.
source /opt/signoff/sdc.tcl
set latency [mean_clock_arrival clk]
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts $file [format "/* Corner %s: the registers have an internal latency of %.2f ps, their mean clock arrival from the\n   clock pin, measured on the extracted layout. */" $corner $latency]
puts -nonewline $file $text
close $file
puts [format "views: wrote %s, registers at %.1f ps" $view $latency]

# Write the abstract from the slow session
# The block's own routing layers are blocked over its outline. Above them only its real shapes are kept, which leaves
# the parent the layer over the block between the supply via stacks.
if {$corner eq "SS"} {
  set tech [[ord::get_db] getTech]

  # Split the outline into bands between its corner heights
  set points [[$block getDieAreaPolygon] getPoints]
  set heights {}
  set sides {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set next [$points get [expr {($index + 1) % [$points size]}]]
    lappend heights [$point y]
    if {[$point x] == [$next x] && [$point y] != [$next y]} {
      lappend sides [list [$point x] [expr {min([$point y], [$next y])}] [expr {max([$point y], [$next y])}]]
    }
  }
  set heights [lsort -integer -unique $heights]
  set bands {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set crossings {}
    foreach side $sides {
      lassign $side x low high
      if {$low <= $bottom && $high >= $top} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend bands [list $left $bottom $right $top]
    }
  }

  # Remove the obstructions outside the outline
  # initialize_floorplan reserves the cut-out of a notched outline on every layer, and the floorplan blocks it once
  # more on the routing layers. write_abstract_lef writes every obstruction of the block, so these would block the
  # whole bounding box. The reserved ones must be released before they can be removed.
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set inside 0
    foreach band $bands {
      lassign $band left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        set inside 1
      }
    }
    if {!$inside} {
      $obstruction setIsSystemReserved 0
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }

  # Block the routing layers band by band
  for {set level 1} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    foreach band $bands {
      odb::dbObstruction_create $block [$tech findRoutingLayer $level] {*}$band
    }
  }
  write_abstract_lef $out_dir/views/$design.lef
  puts "views: wrote $out_dir/views/$design.lef, [llength $bands] outline bands, $removed obstructions outside the outline removed"
}
