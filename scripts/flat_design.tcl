# Block for timing at one corner

fconfigure stdout -buffering line
set design $::env(DESIGN)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$in_openroad} {
  set_thread_count $::env(THREADS)
} else {
  sta::set_thread_count $::env(THREADS)
}

# Quiet the kit's known Liberty warning
if {$in_openroad} {
  source $platform/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}

# Read the kit's cells of every flavour
foreach vt {R L SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                 OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                 SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# Read the macro views of this corner
set macro_views [glob build/views/*_$corner.lib]
foreach view $macro_views {
  read_liberty $view
}
puts "$design $corner: kit cells and [llength $macro_views] macro views read"

# Return the view of a macro or block at this corner
proc view_of {master} {
  foreach view [list build/views/${master}_$::corner.lib build/$master/views/${master}_$::corner.lib] {
    if {[file exists $view]} {
      return $view
    }
  }
  error "no view of $master at $::corner"
}

# Return the internal clock latency that a macro's or block's view states in its header, in ps
proc view_latency {master} {
  set view [view_of $master]
  set file [open $view]
  set header [read $file 2000]
  close $file
  if {![regexp {internal latency of ([0-9.]+) ps} $header -> latency]} {
    error "$view states no internal latency"
  }
  return $latency
}

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {

  # Read a placed database with its blocks' timing models
  # The database needs openroad for its placement, and the netlists below need sta for their hierarchy.
  if {!$in_openroad} {
    error "a database ($::env(ODB)) is read in openroad, not in sta"
  }
  foreach block $::env(BLOCKS) {
    read_liberty [view_of $block]
  }
  read_db $::env(ODB)
  if {[[ord::get_db_block] getName] ne $design} {
    error "$::env(ODB) holds [[ord::get_db_block] getName], not $design"
  }

  # Estimate wires as the clock tree step does
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimate, no SPEF"
  puts "$design $corner: $::env(ODB) with wires estimated from placement ($parasitics)"

} else {

  # Link the top with the lane's netlist in place of its model
  if {$in_openroad} {
    error "netlists are linked in sta; give ODB for a database"
  }
  read_verilog $::env(LANE_NETLIST)
  if {$design ne "crg_lane"} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $design
  set lanes [get_cells -quiet -hierarchical -filter "ref_name == crg_lane"]
  if {$design ne "crg_lane" && ![llength $lanes]} {
    error "$design holds no crg_lane instance"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is linked as a black box, not as the lane's netlist"
    }
    puts "$design $corner: [get_full_name $lane] linked from $::env(LANE_NETLIST)"
  }
  set leaves [get_cells -hierarchical -filter is_hierarchical==0]
  foreach inst $leaves {
    if {[[$inst cell] liberty_cell] eq "NULL"} {
      error "[get_full_name $inst] ([get_property $inst ref_name]) has no timing view"
    }
  }
  puts "$design $corner: linked [llength $leaves] cells"

  # Read each level's extracted parasitics, the lane's once for each copy
  if {$design eq "crg_lane"} {
    read_spef $::env(LANE_SPEF)
    puts "$design $corner: parasitics read from $::env(LANE_SPEF)"
  } else {
    read_spef $::env(TOP_SPEF)
    puts "$design $corner: parasitics read from $::env(TOP_SPEF)"
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
      puts "$design $corner: parasitics of [get_full_name $lane] read from $::env(LANE_SPEF)"
    }
  }
  set parasitics "parasitics from SPEF"

  # Stop on a loaded net that the parasitics leave out
  # Drivers without loads (dummy clock loads, unused macro outputs) have no wire and are passed over.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [string trim [sta::redirect_string_end]] \n]
  set missing {}
  set section ""
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      continue
    }
    set name [string trim $line]
    if {$section eq "" || [llength [get_pins -quiet $name]] != 1} {
      error "unread line of the annotation report: $line"
    }
    set loads 0
    set edges [[lindex [[get_pins $name] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
    if {$section eq "partially unannotated" || $loads > 0} {
      lappend missing $name
    }
  }
  if {$section ne "partially unannotated"} {
    error "the annotation report ends early"
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets without parasitics, first [lrange $missing 0 4]"
  }
}
