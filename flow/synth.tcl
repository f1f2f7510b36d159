# Synthesis
yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir/reports

# Read cells of every flavour and the macros as black boxes
foreach vt {R L SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# Elaborate with hierarchy
set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Run generic synthesis without flattening
# Registers stay out of the ROMs' read ports, so that every register of the RTL keeps its own flip-flops.
synth -top $design -noabc -nordff -run :fine
opt -purge
synth -top $design -noabc -nordff -run fine:check

# Name flops after the register bits they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map to regular-Vt cells at the slow corner
# Flops without a scan twin stay out, so that scan insertion is a plain swap.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_*.lib*] {
  lappend liberty_args -liberty $lib
}
dfflibmap -liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] {*}$dont_use_args
opt -purge
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Report the hierarchy before flattening
tee -o $out_dir/reports/synth_hierarchy.txt stat -top $design {*}$liberty_args

# Flatten so that every cell name starts with its unit's instance path
yosys rename -enumerate -pattern g% {t:*}
flatten
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys rename -enumerate -pattern tie% {t:TIE*}
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
yosys rename -enumerate -pattern port_buffer% {t:BUFx2_ASAP7_75t_R}
check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args

# Count cells, area and flops for each unit and for the cells of the level's own module
set units {}
foreach cell [tee -q -s result.string select -list t:*] {
  set name [string range $cell [string length $design/] end]
  if {[string first . $name] > 0} {
    lappend units [lindex [split $name .] 0]
  }
}
set selections [dict create]
foreach unit [lsort -unique $units] {
  dict set selections $unit "$design/$unit.*"
}
dict set selections (own) "$design/t:* $design/*.* %d"
dict set selections total "$design/t:*"
set report [open $out_dir/reports/synth_units.txt w]
puts $report [format "%-16s %8s %10s %7s" unit cells area_um2 flops]
dict for {unit selection} $selections {
  set stat [tee -q -s result.string stat {*}$liberty_args {*}$selection]
  regexp {Chip area for [^:]*: ([0-9.]+)} $stat -> area
  regexp {\n\s*([0-9]+) +[-0-9.E+]+ +cells} $stat -> count
  set flops [lindex [tee -q -s result.string select -count {*}$selection $design/t:DFF* %i] 0]
  puts $report [format "%-16s %8d %10.1f %7d" $unit $count $area $flops]
}
if {[info exists ::env(LANE_UNITS)] && $::env(LANE_UNITS) ne ""} {
  set lane_report [open $::env(LANE_UNITS)]
  regexp {\ntotal +([0-9]+)} [read $lane_report] -> lane_cells
  close $lane_report
  set lanes [lindex [tee -q -s result.string select -count $design/t:crg_lane] 0]
  puts $report "block cells with $lanes lanes of $lane_cells: [expr {$count - $lanes + $lanes * $lane_cells}]"
}
close $report
log [exec cat $out_dir/reports/synth_units.txt]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
