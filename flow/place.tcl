# Placement of lart: scan flops, global placement, repair and legalization
source flow/load.tcl
read_corners
read_db $flow/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Functional constraints, ideal clocks. Any warning while reading them (a name that
# matches nothing, say) stops the run.
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "place: the SDC did not read cleanly"
}
use_platform_rc
keep_cells_out

# The flow leaves scan_en free, so that repair buffers its fanout to every scan flop and
# clock gate; the functional and shift modes hold it by case analysis at sign-off. Here it
# is clocked by both clocks, so that no scan endpoint is unconstrained, and bounded by what
# shift leaves it (a 10 ns cycle less the 2.5 ns port budget) instead of a core cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_input_delay -clock pclk 0 [get_ports scan_en] -add_delay
set_max_delay 7500 -from [get_ports scan_en]

# Scan flops. Every DFFHQNx1 becomes SDFHx1 under the same name, with SE on scan_en
# and SI tied low until the chains are stitched. The masters differ in their pins, so
# odb's swapMaster refuses them, and each flop is rebuilt in place instead. The reset
# synchronizers' flops are DFFASRHQNx1 and stay as they are.
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $tie_net
set flops [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $plain ? $inst : [continue]} }]
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
}
puts "place: [llength $flops] flops rebuilt as [$scan getName]"

# One tie beside each flop, as stitching will later connect each SI to a neighbour
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Synthesis buffers go; repair buffers the placed netlist afresh
remove_buffers

# Global placement
# Timing-driven only: routability mode chased congestion peaks at the macro pins and
# made the placer diverge, while the global route after placement has no overflow
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)
pad_cells
global_connect

# Every endpoint constrained
check_setup -unconstrained_endpoints > $reports/4_1_unconstrained.txt
if {[file size $reports/4_1_unconstrained.txt] > 0} {
  error "place: unconstrained endpoints, see $reports/4_1_unconstrained.txt"
}

# Macros fixed inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { error "place: macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "place: macro $name is off the manufacturing grid" }
  foreach {other other_box} $placed_macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros $name and $other overlap"
    }
  }
  lappend placed_macros $name $box
}

# Every supply pin on its net, and the grid whole. Cells are not yet on their rows,
# so only fixed instances are held to the grid's shapes here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# CI stops here, with the cells legalized so that the floorplan checks see real sites
if {$::env(PLACE_UNTIL) eq "global"} {
  detailed_placement
  check_placement -verbose
  write_db $flow/4_1_global.odb
  report_design_area
  exit
}

# A buffer at every port. buffer_ports passes over the clocks and the inputs under case
# analysis (scan_mode), and insert_buffer takes those that are not clocks. The scan stage
# buffers the scan ports and the scan_en tree itself. The buffers are kept out of later
# buffer removal, which would otherwise leave a port wired straight into the logic.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set scan_ports {scan_en scan_in* scan_out*}
proc port_buffered {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return 0 }
  set iterms [$net getITerms]
  return [expr {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq [[ord::get_db] findMaster $::env(PORT_BUFFER)]}]
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set inserted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name in $clock_ports ||
      [llength [lmap pattern $scan_ports { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  if {![port_buffered $term]} {
    # Placed just inside the core next to the pin, for the legalizer to take from there
    set pin [$term getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$term getNet] getName] -buffer_name port_buffer_$inserted \
      -location [list [um $x] [um $y]]
    set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "place: [$term getName] buffered by insert_buffer"
    incr inserted
  }
}
set port_buffers {}
set unbuffered {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name in $clock_ports ||
      [llength [lmap pattern $scan_ports { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  if {[port_buffered $term]} {
    lappend port_buffers [[lindex [[$term getNet] getITerms] 0] getInst]
  } else {
    lappend unbuffered $name
  }
}
if {[llength $unbuffered]} {
  error "place: ports with no buffer: [join $unbuffered]"
}
# Supplies first: global_connect passes over dont-touch cells
global_connect
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "place: [llength $port_buffers] port buffers, $inserted of them by insert_buffer"

# Electrical repair on estimated parasitics, then legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $flow/4_place.odb

# Setup at the slow corner with ideal clocks, hold at the fast corner
estimate_parasitics -placement
set setup $::env(SIGNOFF_CORNER_SETUP)
set hold $::env(SIGNOFF_CORNER_HOLD)
set timing $reports/4_place_timing.txt
report_tns -max -digits 1 > $timing
report_wns -max -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay min -scenes $hold -format end -group_path_count 5 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -scenes $setup -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/4_place_paths.txt

# The 20 worst setup paths in brief: slack, cells on the data path, ends
set summary [open $reports/4_place_worst_paths.txt w]
puts $summary [format "%8s %6s  %-60s %s" "slack" "cells" "startpoint" "endpoint"]
set worst [lrange [find_timing_paths -path_delay max -scenes $setup -group_path_count 20 -sort_by_slack] 0 19]
foreach path_end $worst {
  # Pins run from the endpoint back to the clock source; the data path starts after the clock pins
  set data {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![llength $data] && [sta::is_clock $pin]} continue
    lappend data $pin
  }
  set cells [expr {[llength [lmap pin $data { expr {[$pin is_driver] ? $pin : [continue]} }]] - 1}]
  puts $summary [format "%8.1f %6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] $cells \
    [get_full_name [lindex $data 0]] [get_full_name [$path_end pin]]]
}
close $summary

# Area, utilization and cells
set area_report [open $reports/4_place_area.txt w]
set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind [expr {[$master isBlock] ? "macro" : [string match TAPCELL* $name] ? "tap" :
                  [string match TIE* $name] ? "tie" : [string match BUF* $name] ? "buffer" : "logic"}]
  dict incr counts $kind
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach kind {logic buffer tie tap macro slvt} {
  puts $area_report [format "%-10s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
set standard [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts tie]}]
puts $area_report [format "SLVT share %6.2f %% of logic, buffers and ties" \
  [expr {100.0 * ([dict exists $counts slvt] ? [dict get $counts slvt] : 0) / $standard}]]
puts $area_report [format "utilization %6.2f %% (cells, taps and macros over the core)" \
  [expr {100 * $cell_area / $core_area}]]
close $area_report
report_design_area >> $reports/4_place_area.txt

# Congestion estimate from a global route of the placed cells; not saved
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt -verbose
set route_messages [utl::teeStringEnd]
set congestion [open $reports/4_place_congestion.txt w]
puts $congestion [string range $route_messages [string first "Final congestion report" $route_messages] end]
close $congestion

# Picture of the placement, cells and macros without wires
save_image -resolution 0.1 -display_option {Nets/* false} $reports/4_place.png
