# Procedures of the clock-tree stage

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A point moved out of every macro and its channel, then into the core, in um
proc free_point {x y} {
  set block [ord::get_db_block]
  set margin 2.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $margin}]
    set right [expr {[um [$box xMax]] + $margin}]
    set bottom [expr {[um [$box yMin]] - $margin}]
    set top [expr {[um [$box yMax]] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set core [$block getCoreArea]
    set moves {}
    if {$left > [um [$core xMin]]} { lappend moves [list [expr {$x - $left}] $left $y] }
    if {$right < [um [$core xMax]]} { lappend moves [list [expr {$right - $x}] $right $y] }
    if {$bottom > [um [$core yMin]]} { lappend moves [list [expr {$y - $bottom}] $x $bottom] }
    if {$top < [um [$core yMax]]} { lappend moves [list [expr {$top - $y}] $x $top] }
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [um [$core xMin]] + 1.0), [um [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [um [$core yMin]] + 1.0), [um [$core yMax]] - 1.0)}]
  return [list $x $y]
}

# A new cell centred on a point in um, placed for legalization
proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer NAME from net FROM to a new net NAME_net, at a point in um. A net never takes an
# instance's name: a flat Verilog netlist has one name space for both, and sign-off then
# finds such a net without parasitics.
proc add_clock_buffer {master name from x y} {
  set inst [add_cell $master $name $x $y]
  set net [add_clock_net ${name}_net]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  return $net
}

# H-tree below NET over RECT {x0 y0 x1 y1} in um, halving the longer side LEVELS times
# with a MASTER buffer at the centre of each half. Returns a {rect net} pair for every tap.
proc trunk_split {master net rect levels name} {
  if {$levels == 0} { return [list [list $rect $net]] }
  lassign $rect x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
  }
  set taps {}
  set index 0
  foreach half $halves {
    lassign $half hx0 hy0 hx1 hy1
    set x [expr {($hx0 + $hx1) / 2.0}]
    set y [expr {($hy0 + $hy1) / 2.0}]
    set child [add_clock_buffer $master ${name}_$index $net $x $y]
    lappend taps {*}[trunk_split $master $child $half [expr {$levels - 1}] ${name}_$index]
    incr index
  }
  return $taps
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Index of the tap region that holds a point
proc region_of {regions x y} {
  set best 0
  set distance 1e18
  set index 0
  foreach rect $regions {
    lassign $rect x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
      set best $index
    }
    incr index
  }
  return $best
}

proc mean_point {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Pins halved at the median of their longer side until no part holds more than MAXIMUM
proc bisect_pins {pins maximum} {
  if {[llength $pins] <= $maximum} { return [list $pins] }
  set points [lmap pin $pins { list $pin {*}[pin_point $pin] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
  set high [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [bisect_pins $low $maximum] [bisect_pins $high $maximum]]
}

# Clock gate split by tap region: one gate for each region that holds at least MINIMUM of
# its registers, beside them, and smaller shares joined to the nearest such group. A group
# of more than MAXIMUM registers is split again. Returns a {gate region} pair for each
# gate that drives registers.
proc split_gate {gate regions minimum maximum} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend groups [region_of $regions {*}[pin_point $iterm]] $iterm
  }
  if {![dict size $groups]} { return {} }
  set kept [dict filter $groups script {region pins} { expr {[llength $pins] >= $minimum} }]
  if {![dict size $kept]} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[dict map {region pins} $groups { llength $pins }]]] 0]
    set kept [dict create $largest [dict get $groups $largest]]
  }
  set centres [dict map {region pins} $kept { mean_point $pins }]
  dict for {region pins} $groups {
    if {[dict exists $kept $region]} continue
    lassign [mean_point $pins] x y
    set nearest ""
    set distance 1e18
    dict for {other centre} $centres {
      set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $other
      }
    }
    dict lappend kept $nearest {*}$pins
  }

  # Large groups halved across their longer side, so that every gate drives a tree of
  # about the same depth
  set parts {}
  dict for {region pins} $kept {
    foreach part [bisect_pins $pins $maximum] { lappend parts [list [llength $part] $region $part] }
  }

  # The largest group keeps the original gate
  set result {}
  set index 0
  foreach part [lsort -integer -decreasing -index 0 $parts] {
    lassign $part count region pins
    lassign [mean_point $pins] x y
    if {$index == 0} {
      set inst $gate
      lassign [free_point $x $y] x y
      set master [$inst getMaster]
      $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    } else {
      set name [$gate getName]_split_$index
      set inst [add_cell [[$gate getMaster] getName] $name $x $y]
      foreach term {ENA SE} {
        [$inst findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      # The net is named apart from its gate, as in add_clock_buffer
      [$inst findITerm GCLK] connect [add_clock_net ${name}_net]
      foreach pin $pins {
        $pin disconnect
        $pin connect [[$inst findITerm GCLK] getNet]
      }
    }
    lappend result [list $inst $region]
    incr index
  }
  return $result
}

# Register clock pins below a net, through buffers and inverters, and SRAM clock pins
# where the net reaches nothing else
proc branch_sinks {net} {
  set sinks {}
  set macros {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[is_register_clock $iterm]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend macros [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [expr {[llength $sinks] ? $sinks : $macros}]
}

proc mean_arrival {clock pins} {
  set corner $::env(SIGNOFF_CORNER_SETUP)
  set times {}
  foreach pin $pins {
    set arrivals [clock_pin_arrivals $pin]
    if {[dict exists $arrivals $clock $corner]} { lappend times [dict get $arrivals $clock $corner] }
  }
  if {![llength $times]} { error "cts: no $clock arrival at [llength $pins] pins" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Groups {inst pin net ...} brought to one mean arrival by buffers ahead of each group's pin.
# The first pass stays short of the latest group's mean. The others round to their target
# with the delay per buffer that the pass before gave each group.
set clock_delays 0
proc balance_groups {groups} {
  set delay_buffer BUFx2_ASAP7_75t_L
  set offsets {0.0 0.5 0.5}
  set steps [lmap {inst pin net} $groups { expr {20.0} }]
  for {set pass 1} {$pass <= [llength $offsets]} {incr pass} {
    sta::worst_slack_cmd max
    set means [lmap {inst pin net} $groups { mean_arrival clk [branch_sinks $net] }]
    if {$pass > 1} {
      set shift 0.0
      set added 0
      foreach before $previous after $means count $counts {
        if {$count == 0} continue
        set shift [expr {$shift + $after - $before}]
        incr added $count
      }
      set step [expr {$added ? $shift / $added : 20.0}]
      set steps [lmap before $previous after $means count $counts old $steps {
        expr {$count ? min(max(($after - $before) / $count, 0.6 * $step), 1.6 * $step) : $old}
      }]
    }
    # Later passes aim at the 90th percentile, so that a few groups carried past the
    # target by the pass before do not raise it for all the others
    set sorted [lsort -real $means]
    set last [expr {[llength $sorted] - 1}]
    set target [lindex $sorted [expr {$pass == 1 ? $last : int(0.9 * $last)}]]
    set counts {}
    foreach {inst pin net} $groups mean $means step $steps {
      set count [expr {max(0, int(floor(($target - $mean) / $step + [lindex $offsets $pass-1])))}]
      for {set index 0} {$index < $count} {incr index} {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$inst getName]/$pin"] \
          -location [list [um $x] [um $y]] -buffer_name clock_delay_$::clock_delays \
          -net_name clock_delay_$::clock_delays
        incr ::clock_delays
      }
      lappend counts $count
    }
    puts [format "cts: pass %d, %d buffers, group means %.1f to %.1f ps, target %.1f ps" $pass \
      [tcl::mathop::+ {*}$counts] [lindex $sorted 0] [lindex $sorted end] $target]
    set previous $means
    detailed_placement
    estimate_parasitics -placement
  }
}
