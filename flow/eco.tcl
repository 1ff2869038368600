# One round of ECO on the routed database for the last setup, hold and electrical misses.
# Each round is a session of its own: extraction drops the router's patches from the database in
# memory, so a round writes its database before it extracts, and the next round starts from that file.
source flow/load.tcl
source flow/timing.tcl
source flow/clock_report.tcl
set round $::env(ECO_ROUND)
set start [expr {$round == 1 ? $::env(ECO_START) : "$flow/6_eco"}]
set patch [expr {$round == 1 ? $::env(ECO_PATCH) : ""}]
read_corners
read_db $start.odb
set block [ord::get_db_block]
foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
  read_spef -corner $corner $start.spef
}
set ::clock_tree_built 1

# A final database starts without its fill, which finish puts back
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
if {$fill_removed} { puts "eco: $fill_removed fill cells removed" }

# Clock trunks keep the trunk rule, and their wires stay as detailed routing left them
# unless the repair changes their pins or cells (trunk_hold)
source flow/trunk.tcl
puts "eco: round $round, [llength [trunk_nets $block]] trunk nets under the trunk rule"
read_flow_sdc
use_platform_rc
keep_cells_out
pad_cells

# What is left on the extracted routes
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Slew and capacitance only: the fanout count crashes this OpenROAD (signal 11 in
# CheckFanouts), so fanout is left to sign-off's electrical check
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Ports whose first or last cell stands far from the pin, such as a scan chain's end, get a
# buffer at the pin. The long wire then lies inside the block, where the timing model of
# the block counts it; a port net's own resistance is left out of the model.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set far_ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set pin [$term getBBox]
  set cell [[[lindex $iterms 0] getInst] getBBox]
  set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
                      + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]
  if {[um $distance] > $::env(ECO_PORT_REACH)} { lappend far_ports $term }
}

# Sign-off judges the slew at register clock pins at TT against a limit well below Liberty's.
# A register that the tree left on a branch net, far from its driver, misses it. Such registers
# move to a copy of their leaf driver placed beside them (see below), so they stay at the
# tree's depth; a buffer in series would clock them one cell later than their neighbours.
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW)} { lappend slow_clock_pins $pin }
}

# Router violations that the last round left, on which the router runs again, and the trunk
# nets that it routes again
set left 0
set trunks_again {}
if {$round > 1} {
  set handle [open $flow/6_eco_round.txt]
  set text [read $handle]
  close $handle
  if {![regexp {router violations (\d+)} $text -> left]} { error "eco: no router violation count in $flow/6_eco_round.txt" }
  regexp {trunk nets to route again:([^\n]*)} $text -> trunks_again
}

set summary [format "eco: round $round starts at setup %.1f ps, hold %.1f ps, %d slew or capacitance misses, %d ports buffered far from the pin, %d slow register clock pins, %d router violations, %d trunk nets to route again" \
  $setup $hold $electrical [llength $far_ports] [llength $slow_clock_pins] $left [llength $trunks_again]]
puts $summary
foreach pin $slow_clock_pins {
  puts [format "eco: clock pin %s, slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
if {$patch eq "" && (($setup >= 0 && $hold >= 0 && $electrical == 0 && ![llength $far_ports] && ![llength $slow_clock_pins] && !$left && ![llength $trunks_again]) || !$::env(ECO_REPAIR))} {
  puts [expr {$::env(ECO_REPAIR) ? "eco: nothing to repair" : "eco: repair is off (ECO_REPAIR = 0)"}]
  if {$round == 1} {
    write_db $flow/6_eco.odb
    file copy -force $start.spef $flow/6_eco.spef
    report_stage_timing 6_eco
  }
  set handle [open $reports/6_eco_rounds.txt [expr {$round == 1 ? "w" : "a"}]]
  puts $handle "$summary\nno change to the database (ECO_REPAIR = $::env(ECO_REPAIR))"
  close $handle
  set handle [open $flow/6_eco_round.txt w]
  puts $handle "clean after round $round\nrouter violations $left"
  close $handle
  exit
}

# Each net's pins, to find the nets that the repair changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc placements {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
# Repair on the extracted parasitics, legalized in place, with the global router's layers
# and adjustments as in the routing stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_[string map {SLVT SL LVT L} [lindex $::env(VT_LIST) 0]]]
define_process_corner -ext_model_index 0 X

set pins_before [net_pins]
set placed_before [placements]
global_route -start_incremental

# Functional change, as a script of edits on the start database
if {$patch ne ""} {
  source $patch
}

# A buffer at each far port's pin, on the port's side of the old net
set core [$block getCoreArea]
set number 0
foreach term $far_ports {
  set port_net [$term getNet]
  set inner_net [odb::dbNet_create $block port_pin_net_${round}_$number]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] port_pin_buffer_${round}_$number]
  set old_end [lindex [$port_net getITerms] 0]
  $old_end disconnect
  $old_end connect $inner_net
  if {[$term getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [$term getBBox]
  $buffer setLocation [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  incr number
}
set far_ports {}

# Slow register clock pins, grouped by the cell that drives their clock net. Each group moves
# to a copy of that cell (same master, same input nets) placed at the group's centre, so the
# registers keep the tree's depth and cell: a clock gate is copied with its enables, as
# flow/clock_tree.tcl splits gates. The copy's input net, most often a clock trunk, gains a pin;
# its wire goes like any changed net's, and a trunk is then routed again under the trunk rule
# (trunk_hold). A net driven from a port keeps the old remedy of a buffer in series, which the
# log names.
set groups [dict create]
foreach pin $slow_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set clock_net [$iterm getNet]
  set driver NULL
  foreach candidate [$clock_net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  dict lappend groups [list $clock_net $driver] $iterm
}
set number 0
dict for {key iterms} $groups {
  lassign $key clock_net driver
  set copy_driver [expr {$driver ne "NULL"}]
  if {$copy_driver} { set source [$driver getInst] }
  set leaf_net [odb::dbNet_create $block clock_pin_net_${round}_$number]
  $leaf_net setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set loads [llength [lmap iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
  if {$copy_driver && $loads == [llength $iterms]} {
    # Every load of the net is slow: the driver itself moves to them, and no cell is added
    odb::dbNet_destroy $leaf_net
    set master [$source getMaster]
    $source setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $source setPlacementStatus PLACED
    puts [format "eco: all %d register clock pins of %s slow, so %s moves beside them" [llength $iterms] \
      [$clock_net getName] [$source getName]]
    continue
  }
  if {$copy_driver} {
    set master [$source getMaster]
    set copy [odb::dbInst_create $block $master clock_pin_driver_${round}_$number]
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $leaf_net
    puts [format "eco: %d register clock pins of %s moved to %s, a copy of %s (%s)" [llength $iterms] \
      [$clock_net getName] [$copy getName] [$source getName] [$master getName]]
  } else {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)] clock_pin_buffer_${round}_$number]
    [$copy findITerm A] connect $clock_net
    [$copy findITerm Y] connect $leaf_net
    puts [format "eco: %d register clock pins of %s behind %s in series: a port drives the net" \
      [llength $iterms] [$clock_net getName] [$copy getName]]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  set master [$copy getMaster]
  $copy setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $copy setPlacementStatus PLACED
  incr number
}
set slow_clock_pins {}
global_connect

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
# Delay cells for hold only, as in the earlier stages. The margin stays inside the block,
# since its hold reads a few ps worse in the chip's flat timing than alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $hold_cells

# Only new and resized cells move: every cell that kept its master and place is locked
# while the new ones are legalized, so that the router reworks as few nets as it can
set locked {}
dict for {name place} [placements] {
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $place} continue
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, or whose cells were resized or moved, lose their wires
set touched {}
set pins_after [net_pins]
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} { dict set touched $name 1 }
}
dict for {name place} [placements] {
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
# A new or moved cell can take the way in to its neighbours' pins, so the nets of the cells
# beside it, in its row and the rows above and below, are rerouted too
set changed {}
dict for {name place} [placements] {
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $place} { lappend changed [$block findInst $name] }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set beside 0
foreach inst $changed {
  set box [$inst getBBox]
  set reach [expr {2 * [$box getDY]}]
  set nearby {}
  foreach row_y [list [expr {[$box yMin] - [$box getDY]}] [$box yMin] [$box yMax]] {
    if {[dict exists $rows $row_y]} { lappend nearby {*}[dict get $rows $row_y] }
  }
  foreach other $nearby {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr beside
      }
    }
  }
}
puts "eco: round $round, [llength $changed] cells new or moved, $beside nets of their neighbours added"
foreach name $trunks_again {
  if {[$block findNet $name] ne "NULL" && ![dict exists $touched $name]} { dict set touched $name 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: round $round, [dict size $touched] nets changed, $rerouted routed nets rerouted"
global_route -end_incremental

# The router can stop at a pin with no access point (DRT-1231) on a net that the repair did
# not touch, where an old wire now blocks the way in. That net's wire goes too, and the
# route runs again.
set attempt 0
while 1 {
  set unrouted_trunks [trunk_hold $block]
  foreach net $unrouted_trunks {
    if {[$net getName] in $trunks_again} {
      set reason "the last round's router violations or a wire too close to it named it"
    } elseif {[dict exists $touched [$net getName]]} {
      set reason "its pins or cells changed"
    } else {
      set reason "its wire was removed for pin access"
    }
    puts "eco: round $round, trunk net [$net getName] routed under the trunk rule, since $reason"
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)} error]
  set messages [utl::teeStringEnd]
  set held_trunks [trunk_release]
  if {!$failed} break
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {![llength $blocked] || [incr attempt] > $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco: detailed route failed: $error"
  }
  foreach {line pin} $blocked {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: cannot find the instance of pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: [$net getName] rerouted for the access to $pin"
  }
}
global_connect
set violations [detailed_route_num_drvs]
puts "eco: round $round, $violations router violations"
set unruled [trunk_unruled $unrouted_trunks]
foreach entry $unruled {
  puts "eco: round $round, trunk net [[lindex $entry 0] getName] has [lindex $entry 1]"
}
puts "eco: round $round, $held_trunks trunk nets kept their wires, [llength $unrouted_trunks] routed under the trunk rule, [llength $unruled] without a path under it"

# A held trunk cannot give way to the router, so a trunk net that the router's violations
# name is routed again under the rule in the next round
set trunks_again {}
if {$violations} {
  set handle [open $reports/6_eco_drc.rpt]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && $name ni $trunks_again} { lappend trunks_again $name }
  }
  if {[llength $trunks_again]} { puts "eco: round $round, trunk nets in router violations: $trunks_again" }
}

# The database goes out before the extraction, which drops the router's patches
write_db $flow/6_eco.odb

# The router holds its new wires to the layers' own spacing from a held trunk, which it
# sees as a fixed shape without the rule. A trunk that a wire came too close to is routed
# again under the rule in the next round, where the router keeps the rule's spacing.
exec openroad -no_init -exit -python flow/trunk_count.py --crowded $flow/6_eco.odb \
  --report $reports/6_eco_crowded.txt >@ stdout 2>@ stderr
set handle [open $reports/6_eco_crowded.txt]
set crowded [read $handle]
close $handle
foreach line [split [string trim $crowded] \n] {
  if {$line eq ""} continue
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name other layer]} { error "eco: cannot read '$line' in $reports/6_eco_crowded.txt" }
  puts "eco: round $round, $other runs closer than the trunk rule's spacing to trunk net $name on $layer"
  if {$name ni $trunks_again} { lappend trunks_again $name }
}

# Timing on the new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow/6_eco.spef
foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
  read_spef -corner $corner $flow/6_eco.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set result [format "round %d: %d nets changed, %d rerouted, %d router violations, %d trunk nets to route again; setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  $round [dict size $touched] $rerouted $violations [llength $trunks_again] $setup $hold $electrical]
puts "eco: $result"
report_stage_timing 6_eco
set handle [open $reports/6_eco_rounds.txt [expr {$round == 1 ? "w" : "a"}]]
puts $handle "$summary\n$result"
close $handle
set handle [open $flow/6_eco_round.txt w]
puts $handle [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 && $violations == 0 && ![llength $trunks_again] ? "clean after round $round" : "open after round $round"}]
puts $handle "router violations $violations"
puts $handle "trunk nets to route again: $trunks_again"
close $handle
