# Scan of lart: chains stitched by location, and the scan-enable tree
source flow/load.tcl
source flow/scan_chains.tcl
read_corners
read_db $flow/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Functional constraints with scan_en free, as in placement
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "scan: the SDC did not read cleanly"
}
use_platform_rc
keep_cells_out
pad_cells

# scan_en is clocked by both clocks, so that no scan endpoint is unconstrained, and gets
# what shift leaves it (a 10 ns cycle less the 2.5 ns port budget) instead of a core cycle
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_input_delay -clock pclk 0 [get_ports scan_en] -add_delay
set_max_delay 7500 -from [get_ports scan_en]

proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [list [llength [$block getInsts]] $area [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a new cell at a point, or halfway between two, for the legalizer to settle
proc place_at {inst from {to {}}} {
  if {![llength $to]} { set to $from }
  set master [$inst getMaster]
  $inst setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2 - [$master getWidth] / 2}] \
    [expr {([lindex $from 1] + [lindex $to 1]) / 2 - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}


set before [utilization]

# Clock domain of a flop: back through clock gates and buffers to a clock port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [drivers $net]
    if {[llength $driver] != 1} break
    set inst [[lindex $driver 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops by domain
set chain_count [dict create clk $::env(SCAN_CHAINS_CLK) pclk $::env(SCAN_CHAINS_PCLK)]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set flops [dict create]
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set id [$clock_net getId]
  if {![dict exists $domain_of_net $id]} {
    dict set domain_of_net $id [clock_port $clock_net]
  }
  set domain [dict get $domain_of_net $id]
  if {![dict exists $chain_count $domain]} {
    error "scan: [$inst getName] is clocked from '$domain', not from a clock port with chains"
  }
  dict lappend flops $domain [list {*}[centre $inst] $inst]
}
set scan_ports [llength [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? $bterm : [continue]}
}]]
set chains_wanted [tcl::mathop::+ {*}[dict values $chain_count]]
if {$scan_ports != $chains_wanted} {
  error "scan: $chains_wanted chains wanted but the block has $scan_ports scan_in bits"
}

# Synchronizers' first stages, which must not end a chain
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master && [string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
    dict set first_stages $inst 1
  }
}
if {![dict size $first_stages]} {
  error "scan: no flop matches SCAN_SYNC_FIRST '$::env(SCAN_SYNC_FIRST)'"
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# Serpentine over bands of rows from the north edge, east to west in even bands and back
# in odd ones, so that chain 0 starts near the scan pins in the north-east
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
set top [[$block getCoreArea] yMax]
proc serpentine {items band top} {
  set keyed [lmap item $items {
    lassign $item x y inst
    set row_band [expr {($top - $y) / $band}]
    list $row_band [expr {$row_band % 2 ? $x : -$x}] $inst $x $y
  }]
  return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}

# Chains of each domain, consecutive pieces of its serpentine with lengths within one
set chains {}
foreach domain [dict keys $chain_count] {
  set count [dict get $chain_count $domain]
  set order [serpentine [dict get $flops $domain] $band $top]
  set total [llength $order]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count)}]
    set chain [lmap item [lrange $order $start [expr {$start + $length - 1}]] { lindex $item 2 }]
    incr start $length

    # A first stage at the end would drive scan_out besides its second stage: swap in the
    # nearest flop that is not one
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap >= 0 && [dict exists $first_stages [lindex $chain $swap]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan: chain [llength $chains] holds only synchronizer first stages"
    }
    if {$swap != $last} {
      puts "scan: chain [llength $chains] would end on [[lindex $chain $last] getName], swapped"
      set moved [lindex $chain $swap]
      lset chain $swap [lindex $chain $last]
      lset chain $last $moved
    }
    lappend chains [list $domain $chain]
  }
}

# Removes an input pin from a tie net, and the tie with the net once nothing else reads it
proc untie {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set others [$net getITerms]
  set ties [lmap other $others { expr {[string match TIE* [[[$other getInst] getMaster] getName]] ? $other : [continue]} }]
  if {[llength $ties] != [llength $others]} return
  foreach tie $ties {
    odb::dbInst_destroy [$tie getInst]
  }
  odb::dbNet_destroy $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitching: scan_in to the first SI, each QN to the next SI, the last QN to scan_out.
# The SI ties and the RTL's scan_out ties go. The runs to the pins cross up to most of
# the core, so scan_in gets a buffer halfway and scan_out one beside the last flop.
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_driver_$index"]
  place_at $buffer [pin_centre $port] [centre [lindex $chain 0]]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm Y] connect $net
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    untie $si
    $si connect $net
    set net [output_net $inst QN "scan_link_${index}_$position"]
    incr position
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [drivers $port_net] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$index\] is driven by [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_driver_$index"]
  place_at $buffer [centre [lindex $chain end]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  incr index
}
set stitched [utilization]

# Scan-enable tree. The slew-driven chains from repair go, and a balanced tree is built
# by recursive bisection of the sinks by location, with buffers at the group centres.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set old_depth -1
set frontier [list $scan_enable]
while {[llength $frontier]} {
  incr old_depth
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master]} {
        error "scan: inverter [$inst getName] on the scan_en tree"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $next
}
set old_nets [lmap inst $old_buffers { [$inst findITerm Y] getNet }]
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan: [llength $old_buffers] scan_en buffers in $old_depth levels removed, [llength $sinks] sinks"

proc split_by_location {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

set fanouts $::env(SCAN_ENABLE_FANOUT)
set masters $::env(SCAN_ENABLE_BUFFERS)
set items [lmap iterm $sinks { list {*}[centre [$iterm getInst]] $iterm }]
set level 0
set tree_buffers {}
while 1 {
  set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
  set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
  set groups [split_by_location $items $fanout]
  incr level
  set items {}
  set number 0
  foreach group $groups {
    set name "scan_enable_${level}_$number"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    place_at $buffer [list $x $y]
    lappend tree_buffers $buffer
    lappend items [list $x $y [$buffer findITerm A]]
    incr number
  }
  if {[llength $groups] == 1} break
}

# The port's driver is too weak for the run to the middle of the core, so a buffer at
# the pin drives the root
set master [$db findMaster [lindex $masters end]]
set name "scan_enable_[incr level]_0"
set buffer [odb::dbInst_create $block $master "${name}_buffer"]
set net [odb::dbNet_create $block $name]
[$buffer findITerm Y] connect $net
[lindex $items 0 2] connect $net
[$buffer findITerm A] connect $scan_enable
place_at $buffer [pin_centre [$block findBTerm scan_en]]
lappend tree_buffers $buffer
puts "scan: scan_en tree of [llength $tree_buffers] buffers in $level levels"

# Repair of the new wires, then legalization
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      error "scan: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
    }
  }
}

# Chains traced back from the netlist, through any buffers, against the intended order
set index 0
foreach entry $chains {
  check_chain $index [lindex $entry 1]
  incr index
}
write_db $flow/4_scan.odb
write_scan_chains $reports/scan_chains.txt $chains

# Scan-enable tree and scan ports: depth and worst slew at either corner
proc worst_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set depth 0
set tree_nets {}
set frontier [list $scan_enable]
while {[llength $frontier]} {
  lappend tree_nets {*}$frontier
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $next]} { incr depth }
  set frontier $next
}
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_[io]*\[*} [$bterm getName]]} {
    set net [$bterm getNet]
    lappend port_nets $net
    foreach iterm [$net getITerms] {
      if {[string match scan_*_driver_* [[$iterm getInst] getName]]} {
        set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
        lappend port_nets [[[$iterm getInst] findITerm $other] getNet]
      }
    }
  }
}
set after [utilization]
set summary [open $reports/4_scan.txt w]
puts $summary [format "%-34s %8s %12s %12s" "" cells "area (um2)" "utilization"]
foreach {label figures} [list "placement" $before "stitched, old scan_en tree" $stitched "scan" $after] {
  lassign $figures cells area share
  puts $summary [format "%-34s %8d %12.1f %11.2f%%" $label $cells $area $share]
}
puts $summary "(cells, taps and macros over the core)"
puts $summary "\nscan_en tree from placement: [llength $old_buffers] buffers in $old_depth levels"
puts $summary "scan_en tree now: $depth buffer levels, [llength $tree_buffers] buffers built,\
  worst slew [format %.1f [worst_slew $tree_nets]] ps"
puts $summary "scan_in and scan_out runs: worst slew [format %.1f [worst_slew $port_nets]] ps"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_scan.txt
report_worst_slack -max -digits 1 >> $reports/4_scan.txt
report_worst_slack -min -digits 1 >> $reports/4_scan.txt
