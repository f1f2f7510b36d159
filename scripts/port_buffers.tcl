# Input buffers at the ports of a level and of its blocks

read_db $::env(ODB)
set block [ord::get_db_block]
set failures {}
set buffered 0
set into_blocks 0

# Check each input port's loads
# A port may run straight into hardened blocks' pins, since each block buffers its own inputs. Any other port
# must drive exactly one buffer, the clock's entry included.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set block_pins [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $loads] && [llength $block_pins] == [llength $loads]} {
    incr into_blocks
    continue
  }
  set master none
  if {[llength $loads]} {
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
  }
  if {[llength $loads] == 1 && [string match BUF* $master]} {
    incr buffered
  } else {
    lappend failures "[$bterm getName] drives [llength $loads] loads, the first $master"
  }
}

# Report
puts "port buffers: [$block getName]: $buffered inputs buffered, $into_blocks inputs into blocks only"
foreach failure $failures {
  puts "port buffers: FAIL $failure"
}
if {[llength $failures] || $buffered + $into_blocks == 0} {
  puts "port buffers: FAIL [llength $failures] inputs unbuffered"
  exit 1
}
puts "port buffers: PASS"
