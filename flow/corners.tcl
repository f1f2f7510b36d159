# Libraries for the slow and fast corners
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Quiet the fast library's extra arcs
# Its XOR and XNOR cells add an unconditional arc beside the conditional ones of the slow library, which has no
# such arc. The conditional arcs match, so the fast corner keeps every arc that the slow one times.
suppress_message STA 1111

# Read the cells, macro views and block views of each corner
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach lib [list AO_${vt}VT_${name}_nldm_211120.lib.gz INVBUF_${vt}VT_${name}_nldm_220122.lib.gz \
                   OA_${vt}VT_${name}_nldm_211120.lib.gz SIMPLE_${vt}VT_${name}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${name}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${macro}_$name.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner build/$block/views/${block}_$name.lib
  }
}

# Keep weak cells and cells without a scan twin out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
if {!$::env(ALLOW_SLVT)} {
  lappend dont_use_cells *_ASAP7_75t_SL
}

# Keep repair off the nets that run from a port straight into a hardened block
# No row lies between the west edge and the lanes, so a buffer on such a net lands far away. The block's own
# sign-off holds these inputs to the same budgets.
proc protect_block_inputs {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![llength [$net getBTerms]] || ![llength [$net getITerms]]} {
      continue
    }
    set blocks_only 1
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set blocks_only 0
        break
      }
    }
    if {$blocks_only} {
      set_dont_touch [get_nets [$net getName]]
      incr count
    }
  }
  puts "repair: $count nets from ports into blocks kept as they are"
}

# Route signals up to the level's top layer and the clock tree from the plan's layer
# Power owns M8 and M9, and the lane leaves M7 to the top. The router keeps only the clock nets that drive no
# register to the clock's layers, so the leaves route like signals. A level's back-end settings can take more
# of a layer's capacity away from global routing than the default quarter.
proc set_level_routing_layers {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  source flow/$::env(DESIGN)/clock.tcl
  set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set_routing_layers -signal M2-$top_layer -clock [lindex $clock_layers 0]-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  if {[info exists ::route_layer_adjustment]} {
    foreach {layer adjustment} $::route_layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# Set wire parasitics from the kit's correlation
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Extract the routed wires into a SPEF, annotate both corners with it and read the constraints again
# The technology LEF gives the cuts no resistance, so they take the figures of the kit's wire correlation. The
# constraints are read after the parasitics, so that the port budgets take their reference register from the
# routed arrivals. Read before them, they put the rebuilt top's hold at the fast corner at 1.3 ps, against 7.3 ps.
proc extract_corners {spef} {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/$::env(DESIGN).flow.sdc
}

# Write the worst and total slack of setup and hold at each corner
proc report_corner_slack {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
      {*}[lmap value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
        [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {sta::time_sta_ui $value}]]
  }
  close $report
}
