# Scan chain helpers

# Return the clock port that reaches a net, through clock gates and buffers
proc clock_source_of_net {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# Return the clock port that reaches a flop
proc clock_source {inst} {
  return [clock_source_of_net [[$inst findITerm CLK] getNet]]
}

# Group the scan flops of the block by clock domain
proc scan_flops_by_domain {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_source $inst] $inst
    }
  }
  return $domains
}

# Find the port of one bus bit, whose name the netlist reader may have escaped
proc port_bit {base index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$base\\\[$index\\\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$base\[$index\]"]
  }
  return $bterm
}

# Return the block pin that a net reaches, through buffers, or NULL
proc block_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [block_pin $output]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return "NULL"
}

# Return the scan-in port indices that feed no hardened block
proc free_scan_ports {} {
  set free {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index] && [block_pin [$bterm getNet]] eq "NULL"} {
      lappend free $index
    }
  }
  return [lsort -integer $free]
}

# Return the chains that run through hardened blocks, by scan index: block, block chain, domain and length
# A block's chain lengths come from its own scan report, and its domain is the port that reaches its clock pin.
proc block_chains {} {
  set chains [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} {
      continue
    }
    set pin [block_pin [$bterm getNet]]
    if {$pin eq "NULL"} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    regexp {\[(\d+)\]$} [[$pin getMTerm] getName] -> inner
    set report [open build/$master/reports/scan.txt]
    set text [read $report]
    close $report
    if {![regexp {(\S+): \d+ flops on chains ([\d ]+) of ([\d, ]+) flops} $text -> clock inner_chains lengths]} {
      utl::error FLW 4 "build/$master/reports/scan.txt gives no chain lengths"
    }
    set length [lindex [split [string map {" " ""} $lengths] ,] [lsearch -exact $inner_chains $inner]]
    set domain [clock_source_of_net [[$inst findITerm $clock] getNet]]
    dict set chains $index [list $inst $inner $domain $length]
  }
  return $chains
}

# Share the chains among the domains by flop count, at least one each, and give each chain its count of flops
# A chain through a block belongs to the block's domain and counts the block's flops, so that the domain's flops
# fill its chains to even lengths. Returns a list of {index count} pairs for each domain.
proc assign_chains {domains ports blocks} {
  set sizes {}
  set total 0
  dict for {domain flops} $domains {
    set size [llength $flops]
    dict for {index entry} $blocks {
      if {[lindex $entry 2] eq $domain} {
        incr size [lindex $entry 3]
      }
    }
    lappend sizes [list $size $domain]
    incr total $size
  }
  set sizes [lsort -decreasing -integer -index 0 $sizes]
  set all [expr {[llength $ports] + [dict size $blocks]}]
  set counts [dict create]
  set left [llength $ports]
  foreach entry [lrange $sizes 1 end] {
    lassign $entry size domain
    set own 0
    dict for {index block} $blocks {
      if {[lindex $block 2] eq $domain} {
        incr own
      }
    }
    dict set counts $domain [expr {max($own ? 0 : 1, round(double($size) * $all / $total) - $own)}]
    incr left -[dict get $counts $domain]
  }
  dict set counts [lindex $sizes 0 1] $left
  set chains [dict create]
  foreach entry $sizes {
    lassign $entry size domain
    set count [dict get $counts $domain]
    set indices [lrange $ports 0 [expr {$count - 1}]]
    set ports [lrange $ports $count end]
    set inner {}
    dict for {index block} $blocks {
      if {[lindex $block 2] eq $domain} {
        lappend inner $index [lindex $block 3]
      }
    }
    set chain_count [expr {[llength $indices] + [dict size $inner]}]
    set length [expr {($size + $chain_count - 1) / $chain_count}]
    set left [llength [dict get $domains $domain]]
    set entries {}
    foreach {index inner_length} [lsort -stride 2 -integer -index 0 $inner] {
      set own [expr {min($left, max(0, $length - $inner_length))}]
      lappend entries [list $index $own]
      incr left -$own
    }
    set free_count [llength $indices]
    foreach index $indices {
      set own [expr {($left + $free_count - 1) / $free_count}]
      lappend entries [list $index $own]
      incr left -$own
      incr free_count -1
    }
    dict set chains $domain $entries
  }
  return $chains
}

# Return the net behind the buffers that an input port drives alone
proc port_input_net {bterm} {
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Return the instance that drives a net, or NULL, and the count of its loads
proc net_driver {net} {
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [list $driver $loads]
}

# Return the input of the buffer nearest the flops in the buffer chain that drives a port
proc port_buffer_input {bterm} {
  set input "NULL"
  set net [$bterm getNet]
  while {1} {
    lassign [net_driver $net] driver loads
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $input
    }

    # Stop at a buffer that also feeds other loads. Repair can share one buffer between the old
    # chain's last flop and its functional loads, and rewiring that buffer's input would move them.
    if {$loads > ($input eq "NULL" ? 0 : 1)} {
      return $input
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return $input
    }
  }
}

# Return the net that a chain's first top flop takes its scan input from
# A chain through a block starts at the block's scan output, and any other at its scan-in port.
proc chain_start {index blocks} {
  if {[dict exists $blocks $index]} {
    lassign [dict get $blocks $index] inst inner
    return [[$inst findITerm "scan_out\[$inner\]"] getNet]
  }
  return [port_input_net [port_bit scan_in $index]]
}

# Connect ordered flops into chains, from each chain's start to the buffers that drive scan_out[k]
# Each entry gives a chain's index and its count of flops, taken from the front of the list in turn.
proc stitch_chains {flops entries blocks} {
  set block [ord::get_db_block]
  set lengths {}
  set old_links {}
  foreach entry $entries {
    lassign $entry index count
    set chain [lrange $flops 0 [expr {$count - 1}]]
    set flops [lrange $flops $count end]

    # keep a synchronizer's first stage off the end of the chain
    if {[llength $chain] > 1 && [string match *first_stage* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set net [chain_start $index $blocks]
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        lappend old_links [[$scan_input getNet] getName]
      }
      $scan_input disconnect
      $scan_input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    set buffer_input [port_buffer_input [port_bit scan_out $index]]
    if {$buffer_input eq "NULL"} {
      utl::error FLW 2 "scan_out\[$index\] is not driven through a buffer"
    }
    $buffer_input disconnect
    $buffer_input connect $net
    lappend lengths [llength $chain]
  }
  remove_unloaded_buffers $old_links
  return $lengths
}

# Take out the buffers that drive nothing once the chains are stitched again
# Timing-driven global placement can buffer a scan link, and the new chain order leaves that buffer driving
# nothing.
proc remove_unloaded_buffers {names} {
  set block [ord::get_db_block]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lassign [net_driver $net] driver loads
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    puts "scan: removed [$driver getName], left without a load"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
}
