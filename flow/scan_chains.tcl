# Scan chain procedures shared by the scan and clock-tree stages

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drivers {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
}

# Scan loads of a net, through any buffers: SI pins and scan_out ports
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Checks that chain INDEX runs from scan_in through the flops of CHAIN, in order, to scan_out
proc check_chain {index chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst [concat $chain [list "scan_out\[$index\]"]] {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan: chain $index has [llength $loads] scan loads after [[lindex [drivers $net] 0] getName]"
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $inst]} {
      if {[$load getName] ne $inst} { error "scan: chain $index ends on [$load getName]" }
    } else {
      if {[$load getInst] ne $inst} { error "scan: chain $index reaches [[$load getInst] getName], not [$inst getName]" }
      set net [[$inst findITerm QN] getNet]
    }
  }
}

# Chain list: summary, then every flop in shift order from scan_in. CHAINS holds a
# {domain {flop ...}} pair for each chain, in scan port order.
proc write_scan_chains {path chains} {
  set report [open $path w]
  puts $report [format "%-5s %-5s %6s %10s  %-50s %s" chain clock length "wire (um)" "first flop" "last flop"]
  set index 0
  foreach entry $chains {
    lassign $entry domain chain
    set wire 0
    set previous {}
    foreach inst $chain {
      set here [centre $inst]
      if {[llength $previous]} {
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      set previous $here
    }
    puts $report [format "%-5d %-5s %6d %10.0f  %-50s %s" $index $domain [llength $chain] [um $wire] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  puts $report "\norder"
  set index 0
  foreach entry $chains {
    set position 0
    foreach inst [lindex $entry 1] {
      puts $report "$index $position [$inst getName]"
      incr position
    }
    incr index
  }
  close $report
}

# Chains as a list file names them: {domain {flop ...}} for each chain, in port order
proc read_scan_chains {path} {
  set block [ord::get_db_block]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set domains {}
  set orders [dict create]
  set in_order 0
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "order"} { set in_order 1; continue }
    if {[string trim $line] eq ""} continue
    if {!$in_order} {
      lappend domains [lindex [regexp -all -inline {\S+} $line] 1]
      continue
    }
    # Names keep their backslashes, so the line is split, not read as a list
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
      error "scan: unparsed line in $path: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan: $path names $name, which the block lacks" }
    dict lappend orders $index $inst
  }
  set chains {}
  set index 0
  foreach domain $domains {
    if {![dict exists $orders $index]} { error "scan: $path gives no order for chain $index" }
    lappend chains [list $domain [dict get $orders $index]]
    incr index
  }
  if {![llength $chains]} { error "scan: $path lists no chains" }
  return $chains
}
