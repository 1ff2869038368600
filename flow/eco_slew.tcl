# Edits of the slew stage, sourced by flow/eco.tcl in its first round as its patch (ECO_PATCH).
#
# A long signal net can keep input pins over their Liberty slew limit after the ECO's rounds:
# repair_design judges the net by its own wire estimate, while the extracted wire is longer. On
# such a net the driver's own slew is small and the loss is in the wire, so a stronger driver does
# not help. The net's far loads, those over ECO_SLEW_SHARE of their limit, move to a copy of the
# driver (same master, same input net) placed at their centre, and the rest of the round repairs,
# legalizes and routes as any ECO round does.

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $limit $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_slew: cannot read '$line' of report_check_types"
    }
  }
  return $found
}

set slew_nets [dict create]
foreach entry [slew_violators] {
  lassign $entry pin limit slew
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  dict set slew_nets [$net getName] $limit
}
puts "eco_slew: [dict size $slew_nets] nets with input pins over their slew limit"

set slew_core [$block getCoreArea]
set number 0
dict for {name limit} $slew_nets {
  set net [$block findNet $name]
  set driver NULL
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $::env(ECO_SLEW_SHARE) * $limit} { lappend far $iterm }
  }
  if {$driver eq "NULL"} { error "eco_slew: $name has no driving cell" }
  if {![llength $far]} { error "eco_slew: no load of $name reads over its share of the limit" }
  set source [$driver getInst]
  set master [$source getMaster]
  set copy [odb::dbInst_create $block $master slew_driver_$number]
  foreach input [$source getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
  }
  set far_net [odb::dbNet_create $block slew_net_$number]
  [$copy findITerm [[$driver getMTerm] getName]] connect $far_net
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    $iterm disconnect
    $iterm connect $far_net
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  $copy setLocation [expr {min(max($x, [$slew_core xMin]), [$slew_core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$slew_core yMin]), [$slew_core yMax] - [$master getHeight])}]
  $copy setPlacementStatus PLACED
  puts [format "eco_slew: %d of the %d loads of %s (limit %.0f ps) moved to %s, a copy of %s (%s)" \
    [llength $far] [expr {[llength [$net getITerms]] + [llength $far] - 1}] $name $limit \
    [$copy getName] [$source getName] [$master getName]]
  incr number
}
