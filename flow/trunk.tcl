# Clock trunks through the ECO's detailed routes

# Nets under the trunk rule that cts.tcl gives
proc trunk_nets {block} {
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} { return {} }
  return [lmap net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} continue
    set net
  }]
}

# The detailed router reads a routed wire without its layer rules, so it judges a trunk's
# tapered pin access at the rule's spacing and rewrites the trunk, and it writes back every
# wire that it read. A FIXED wire it neither rewrites nor checks against other fixed shapes.
# Each routed trunk therefore goes through the route as a copy that starts with a one-point
# FIXED path (the router takes the first path's type for the whole wire), while its own wire
# waits detached. A trunk without a wire is routed under the rule.
proc trunk_hold {block} {
  set held {}
  set unrouted {}
  foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $net
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    if {[$decoder next] != $odb::dbWireDecoder_PATH} { error "trunk: [$net getName] does not start with a path" }
    set layer [$decoder getLayer]
    while {[set op [$decoder next]] == $odb::dbWireDecoder_RULE} {}
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      error "trunk: [$net getName] has no first point"
    }
    set length [$wire length]
    $wire detach
    set copy [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $copy
    $encoder newPath $layer FIXED
    $encoder addPoint {*}$point
    $encoder end
    set stub [$copy length]
    $copy append $wire
    lappend held [list $net $wire [expr {$stub + $length}]]
  }
  set ::trunk_held $held
  return $unrouted
}

# Each held trunk gets its own wire back, as detailed routing left it
proc trunk_release {} {
  foreach entry $::trunk_held {
    lassign $entry net wire length
    set copy [$net getWire]
    if {$copy eq "NULL" || [$copy length] != $length} {
      error "trunk: the router changed the held wire of [$net getName]"
    }
    $wire attach $net
  }
  set count [llength $::trunk_held]
  set ::trunk_held {}
  return $count
}

# Nets among the given trunks whose wire has no path under the rule, each as {net reason}
proc trunk_unruled {nets} {
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend found [list $net "no wire"]
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RULE} {
        set ruled 1
        break
      }
    }
    if {!$ruled} { lappend found [list $net "no path under the rule"] }
  }
  return $found
}
