# Libraries for one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Read the cells of every flavour
foreach vt {R L SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                 OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                 SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# Read the macro and block views of this corner
foreach macro $::env(MACROS) {
  read_liberty $::env(VIEWS_DIR)/${macro}_$corner.lib
}
foreach block $::env(BLOCKS) {
  if {[info exists routed_blocks]} {
    read_liberty build/$block/views/${block}_$corner.lib
  } else {
    read_liberty build/$block/${block}_$corner.lib
  }
}

# Keep weak cells and cells without a scan twin out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
if {!$::env(ALLOW_SLVT)} {
  lappend dont_use_cells *_ASAP7_75t_SL
}

# Set wire parasitics from the kit's correlation
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
