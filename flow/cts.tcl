# Clock tree of lart and repair with the tree built
source flow/load.tcl
source flow/timing.tcl
source flow/clock_report.tcl
source flow/scan_chains.tcl
read_corners
read_db $::env(CTS_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
read_flow_sdc
use_platform_rc
keep_cells_out
pad_cells

# Port buffers are dont-touch through placement and scan. From here on hold repair must be
# able to add delay behind a port, so repair runs with buffer removal off instead.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}

# The platform estimates clock wires at 51 ohm/um, the lower layers' figure. Trunks are
# routed on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

source flow/clock_tree.tcl

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
                ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]}]
}

# Nets of a clock's tree from its port, through buffers and inverters, and with
# gated set through clock gates too
proc tree_nets {root {gated 1}} {
  set cells [expr {$gated ? {^(BUF|INV|CKINV|ICG)} : {^(BUF|INV|CKINV)}}]
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {![regexp $cells $name]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $nets
}

# Loads of the clk port: registers, clock gates and SRAM clock pins
set clock_net [[$block findBTerm clk] getNet]
set free_pins {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[is_register_clock $iterm]} {
    lappend free_pins $iterm
  } else {
    error "cts: clk reaches [$inst getName], neither register, clock gate nor SRAM"
  }
  $iterm disconnect
}

# Trunk: from the port down to the core centre, then an H-tree to one tap in each of
# eight regions of the core
set trunk_buffer BUFx16f_ASAP7_75t_L
set core [$block getCoreArea]
set core_rect [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_rect core_x0 core_y0 core_x1 core_y1
lassign [pin_point [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set root [add_clock_buffer $trunk_buffer clk_trunk $clock_net $pin_x [expr {$core_y1 - 1.0}]]
set centre [add_clock_buffer $trunk_buffer clk_trunk_centre $root \
  [expr {($core_x0 + $core_x1) / 2.0}] [expr {($core_y0 + $core_y1) / 2.0}]]
set taps [trunk_split $trunk_buffer $centre $core_rect 3 clk_trunk]
set regions [lmap tap $taps { lindex $tap 0 }]

# Each tap feeds a buffer for its free registers and one for its clock gates
set tap_buffer BUFx12f_ASAP7_75t_L
set free_nets {}
set gate_nets {}
foreach tap $taps {
  lassign $tap rect net
  lassign $rect x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set index [llength $free_nets]
  lappend free_nets [add_clock_buffer $tap_buffer clk_free_$index $net $x $y]
  lappend gate_nets [add_clock_buffer $tap_buffer clk_gates_$index $net $x $y]
}
foreach iterm $free_pins {
  $iterm connect [lindex $free_nets [region_of $regions {*}[pin_point $iterm]]]
}

# Clock gates beside their registers. Synthesis left one gate for each enable, and a gate's
# registers can spread over half the die, so each gate is split by region and every part
# is placed at the centre of its own registers.
set gate_parts {}
foreach gate $gates {
  foreach part [split_gate $gate $regions 12 64] {
    lassign $part inst region
    [$inst findITerm CLK] connect [lindex $gate_nets $region]
    lappend gate_parts $inst
  }
}
puts "cts: [llength $gates] clock gates on clk, [llength $gate_parts] after the split by region"

# SRAM clock pins off the tree builder, which would give the macros a tree of their own and
# clock them well ahead of the registers. Each gets a buffer beside its pin, fed from its
# region's tap, and is delayed with the groups below.
set macro_buffers {}
foreach iterm $macro_pins {
  lassign [pin_point $iterm] x y
  set tap [lindex $taps [region_of $regions $x $y] 1]
  set net [add_clock_buffer $tap_buffer clk_sram_[llength $macro_buffers] $tap $x $y]
  $iterm connect $net
  lappend macro_buffers [[$net getFirstOutput] getInst]
}

# Local trees below the taps and the gates, and the whole of pclk
set tree_roots [concat $free_nets $gate_nets [lmap inst $gate_parts { [$inst findITerm GCLK] getNet }]]
set pclk_net [[$block findBTerm pclk] getNet]
lappend tree_roots $pclk_net
foreach iterm [$pclk_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tree_roots [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set leaf_buffer BUFx8_ASAP7_75t_L
clock_tree_synthesis -clk_nets [join [lmap net $tree_roots { $net getName }]] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list [list $leaf_buffer BUFx12_ASAP7_75t_L] -sink_clustering_enable -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]

# Scan chains ordered by clock leaf. Stitched by location before the tree, a chain hops
# between leaf nets at almost every flop, and each hop between leaves needed a hold delay
# cell on its scan-in pin (5,232 of 6,179 in the run before this order). Each chain keeps
# its flops; within it, the flops of one leaf net follow each other, nearest first.
set chains [read_scan_chains $reports/scan_chains.txt]
proc nearest_first {flops from} {
  set order {}
  set left [lmap inst $flops { list $inst {*}[centre $inst] }]
  while {[llength $left]} {
    set best 0
    set distance 1e18
    set index 0
    foreach item $left {
      set d [expr {abs([lindex $item 1] - [lindex $from 0]) + abs([lindex $item 2] - [lindex $from 1])}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $item 0]
    set from [lrange $item 1 2]
  }
  return $order
}
set reordered {}
set hops_before 0
set hops_after 0
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set leaves [dict create]
  set position 0
  set previous ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $inst]
    if {$previous ne "" && $leaf ne $previous} { incr hops_before }
    set previous $leaf
    incr position
  }
  # A chain covers a strip of bands, so its leaves are visited in one sweep along the
  # strip's long side, from the end nearer its scan_in driver
  set xs [lmap inst $chain { lindex [centre $inst] 0 }]
  set ys [lmap inst $chain { lindex [centre $inst] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set from [centre [[$head_net getFirstOutput] getInst]]
  set keyed {}
  dict for {leaf items} $leaves {
    set flops [lmap item $items { lindex $item 1 }]
    set mean [expr {[tcl::mathop::+ {*}[lmap inst $flops { lindex [centre $inst] $axis }]] / double([llength $flops])}]
    lappend keyed [list $mean $flops]
  }
  set keyed [lsort -real -index 0 $keyed]
  if {abs([lindex $keyed end 0] - [lindex $from $axis]) < abs([lindex $keyed 0 0] - [lindex $from $axis])} {
    set keyed [lreverse $keyed]
  }
  set order {}
  foreach group $keyed {
    set part [nearest_first [lindex $group 1] $from]
    lappend order {*}$part
    set from [centre [lindex $part end]]
  }
  incr hops_after [expr {[dict size $leaves] - 1}]

  # No synchronizer first stage at the end, where it would drive scan_out
  set swap [expr {[llength $order] - 1}]
  while {$swap >= 0 && [string match $::env(SCAN_SYNC_FIRST) [[lindex $order $swap] getName]]} { incr swap -1 }
  if {$swap < 0} { error "cts: chain $index holds only synchronizer first stages" }
  if {$swap != [llength $order] - 1} {
    set moved [lindex $order $swap]
    set order [concat [lreplace $order $swap $swap] [list $moved]]
  }

  # Restitch: scan_in's net to the first SI, each QN to the next SI, the last QN to the
  # scan_out driver, which moves beside the new last flop
  foreach inst $chain { [$inst findITerm SI] disconnect }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail [$block findInst scan_out_driver_$index]
  if {$tail eq "NULL"} { error "cts: chain $index has no scan_out_driver_$index" }
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $net
  lassign [centre [lindex $order end]] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
  check_chain $index $order
  lappend reordered [list $domain $order]
  incr index
}
write_scan_chains $reports/5_cts_scan_chains.txt $reordered
puts "cts: scan chains ordered by clock leaf, $hops_before hops between leaves before, $hops_after after"
detailed_placement
estimate_parasitics -placement

# Balance. Every free region, clock gate and SRAM buffer is one group, and groups ahead of
# the latest get a chain of small buffers ahead of their clock pin.
set groups {}
# A free tree is delayed below its tap buffer, where the small delay buffers do not lighten
# the tap's load and move the clock gates of the same region.
foreach net $free_nets {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    lappend groups [[lindex $loads 0] getInst] [[[lindex $loads 0] getMTerm] getName] $net
  } else {
    lappend groups [[$net getFirstOutput] getInst] A $net
  }
}
foreach inst $gate_parts {
  lappend groups $inst CLK [[$inst findITerm GCLK] getNet]
}
foreach inst $macro_buffers {
  lappend groups $inst A [[$inst findITerm Y] getNet]
}
balance_groups $groups
puts "cts: $::clock_delays delay buffers in the tree"
report_clock_tree $reports/5_cts_clock_tree.txt
report_clock_skew -setup > $reports/5_cts_skew.txt
report_clock_skew -hold >> $reports/5_cts_skew.txt
report_stage_timing 5_1_tree

# Port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Setup, then hold with margin over the SDC's own uncertainty, at both corners
repair_timing -setup -skip_buffer_removal
# The HB delay cells come back for hold repair alone. Left in the don't-use list, repair
# would build the scan shift paths from BUFx2, and allowed everywhere, synthesis maps its
# buffers to them.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_[string map {SLVT SL LVT L} [lindex $::env(VT_LIST) 0]]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Trunk at double spacing: every net of the trees that reaches no register. The width stays
# the minimum, since twice it is in no layer's width table; at double width the kit's deck
# flagged the trunks' wires and bends (M4.W.3, M5.AUX.3) and the router left Rect Only markers.
set widths {}
set spacings {}
for {set level 2} {$level <= 7} {incr level} {
  set layer [$tech findLayer M$level]
  lappend widths M$level [um [$layer getWidth]]
  lappend spacings M$level [expr {2 * [um [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach root {clk pclk} {
  foreach net [tree_nets [[$block findBTerm $root] getNet]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm] || [[[$iterm getInst] getMaster] isBlock]} { set leaf 1; break }
    }
    if {$leaf} continue
    $net setNonDefaultRule $rule
    incr trunk
  }
}
puts "cts: $trunk trunk nets at double spacing"

write_db $flow/5_cts.odb

# Reports
estimate_parasitics -placement
report_clock_tree $reports/5_cts_clock_tree.txt
report_stage_timing 5_cts
report_design_area >> $reports/5_cts_timing.txt
