# Port buffers of a level, against sign-off's finding

package require json
set failures {}

# Read the database
read_db $::env(ODB)
set block [ord::get_db_block]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
puts "port buffers: [$block getName] from $::env(ODB), hardened blocks: [expr {[llength $blocks] ? $blocks : "none"}]"

# Drop the escapes from a name
proc bare {name} {
  return [string map {\\ {}} $name]
}

# Tell a buffer by its cell name, hold buffers included
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

# Sort every signal port by what stands between it and the logic
# An input may run straight into hardened blocks' pins, since each block buffers its own inputs. Any other input
# must drive exactly one buffer, the clock's entry included. An output must be driven by a buffer that drives
# nothing else, and an output held by a tie cell never switches.
set buffered_inputs 0
set buffered_outputs 0
set into_blocks [dict create]
set constant {}
set judged [dict create]
foreach bterm [$block getBTerms] {
  set name [bare [$bterm getName]]
  set net [$bterm getNet]
  dict set judged $name 1
  if {$net eq "NULL"} {
    lappend failures "$name is connected to nothing"
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    dict unset judged $name
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set load_masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  set driver_masters [lmap iterm $drivers {[[$iterm getInst] getMaster] getName}]
  switch [$bterm getIoType] {
    INPUT {
      set block_loads [lmap master $load_masters {expr {$master in $blocks ? $master : [continue]}}]
      if {[llength $loads] && [llength $block_loads] == [llength $loads]} {
        dict set into_blocks $name 1
      } elseif {[llength $loads] == 1 && [is_buffer [lindex $load_masters 0]]} {
        incr buffered_inputs
      } else {
        lappend failures "input $name drives [llength $loads] loads ([join [lsort -unique $load_masters] {, }])"
      }
    }
    OUTPUT {
      if {[llength $drivers] == 1 && [string match TIE* [lindex $driver_masters 0]]} {
        lappend constant $name
        dict unset judged $name
      } elseif {[llength $drivers] == 1 && [is_buffer [lindex $driver_masters 0]] && ![llength $loads]
                && [llength [$net getBTerms]] == 1} {
        incr buffered_outputs
      } else {
        lappend failures "output $name is driven by [expr {[llength $drivers] ? [join $driver_masters {, }] : "nothing"}]\
          with [llength $loads] other loads and [expr {[llength [$net getBTerms]] - 1}] other ports"
      }
    }
    default {
      lappend failures "$name is [$bterm getIoType], which this check does not judge"
    }
  }
}
puts "port buffers: $buffered_inputs inputs and $buffered_outputs outputs buffered,\
  [dict size $into_blocks] inputs into blocks only, [llength $constant] outputs held by tie cells"
if {$buffered_inputs + $buffered_outputs + [dict size $into_blocks] == 0} {
  lappend failures "no port judged"
}

# Read sign-off's port_buffers finding from its electrical check
# The item gives the count and the first names, and the port lines of each mode and corner's timing table give
# every port that the item judged with the first cell it met. The report must be of this database, and a line
# that this script cannot read fails.
set report_path $::env(REPORT)
set named [dict create]
set listed {}
set count 0
set sign_off_ports [dict create]
if {![file exists $report_path]} {
  lappend failures "no sign-off report $report_path"
} elseif {[catch {
  set file [open $report_path]
  set report [json::json2dict [read $file]]
  close $file
  set inputs [dict get $report inputs]
  set database [bare $::env(ODB)]
  if {![dict exists $inputs $database]} {
    error "the report did not read $database"
  }
  if {[dict get $inputs $database] ne [lindex [exec sha256sum $database] 0]} {
    error "$database changed after the report was written"
  }
  if {![dict exists $report checks electrical items]} {
    error "the report has no electrical check"
  }
  set items [lmap item [dict get $report checks electrical items] {
    expr {[dict get $item name] eq "port_buffers" ? $item : [continue]}
  }]
  if {[llength $items] != 1} {
    error "the electrical check has [llength $items] port_buffers items"
  }
  set status [dict get [lindex $items 0] status]
  set text [dict get [lindex $items 0] text]
  puts "port buffers: sign-off's finding: $status: $text"
  if {![regexp {^(\d+) ports? meets? logic with no buffer or pad between(: (.+))?$} $text -> count -> names]} {
    error "unread finding: $text"
  }
  set listed [lsearch -all -inline -not -exact [split [string map {", " \n} $names] \n] "..."]

  # Split off the count of ports that the finding does not name ("and 1129 more")
  if {[llength $listed] && [regexp {^(.+) and (\d+) more$} [lindex $listed end] -> last more]} {
    lset listed end $last
    if {[llength $listed] + $more != $count} {
      error "the finding names [llength $listed] ports and $more more, against its count of $count"
    }
  }
  if {($status eq "pass") != ($count == 0) || $status ni {pass fail}} {
    error "port_buffers is $status with $count ports"
  }

  # Read the port lines of every timing table
  set tables [glob -nocomplain [file dirname $report_path]/timing/*/*/sta.tsv]
  if {![llength $tables]} {
    error "no timing table under [file dirname $report_path]/timing"
  }
  foreach table $tables {
    set file [open $table]
    foreach line [split [read $file] \n] {
      if {![string match "port\t*" $line]} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 7 || [lindex $fields 2] ni {input output}} {
        error "unread line in $table: $line"
      }
      set port [lindex $fields 1]
      dict set sign_off_ports $port 1
      if {[lindex [split [lindex $fields 6]] 0] ni {buffer pad}} {
        dict set named $port [lindex $fields 6]
      }
    }
    close $file
  }
  puts "port buffers: sign-off judged [dict size $sign_off_ports] ports in [llength $tables] timing tables"
  if {[dict size $named] != $count} {
    error "the finding counts $count ports, but the timing tables give [dict size $named] without a buffer or pad"
  }
  foreach port $listed {
    if {![dict exists $named $port]} {
      error "the finding names $port, which the timing tables give a buffer or pad"
    }
  }
} message]} {
  lappend failures "sign-off report $report_path: $message"
}

# Judge every port that sign-off judged
set unjudged [lmap port [dict keys $sign_off_ports] {expr {[dict exists $judged $port] ? [continue] : $port}}]
if {[llength $unjudged]} {
  lappend failures "sign-off judged [llength $unjudged] ports that this check did not: [join [lrange $unjudged 0 9] {, }]"
}

# Hold the finding to the inputs that run into blocks only
set others [lmap port [dict keys $named] {expr {[dict exists $into_blocks $port] ? [continue] : $port}}]
if {[llength $others]} {
  lappend failures "sign-off names [llength $others] ports that do not run into blocks only:\
    [join [lmap port [lrange $others 0 9] {string cat $port " (" [dict get $named $port] ")"}] {, }]"
}
puts "port buffers: sign-off names [dict size $named] ports, [expr {[dict size $named] - [llength $others]}] of them\
  inputs into blocks only, of [dict size $into_blocks] found here"

# Report
foreach failure $failures {
  puts "port buffers: FAIL $failure"
}
if {[llength $failures]} {
  puts "port buffers: FAIL [llength $failures] problems"
  exit 1
}
puts "port buffers: PASS"
