# Floorplan of lart: outline, macro cluster, rows, taps and pins
source flow/load.tcl

read_platform_lefs
read_corners
read_verilog $flow/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]

set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Release 1.1's die, with the east and west margins twice the north and south ones. The
# starting utilization follows from the netlist.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {2 * $margin_y}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
  error "floorplan: the core of $core_width x $core_height um is not a whole number of rows and sites"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $::env(CORE_UTILIZATION_MAX)} {
  error [format "floorplan: the netlist fills %.2f %% of the core, over the %.0f %% ceiling" \
    [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION_MAX)}]]
}
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Macro roles: tag and result macro of each way, and the EAX macro
if {[llength $macros] != 9} {
  error "floorplan: expected nine macros, found [llength $macros]"
}
set roles {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram7_128x64" || ![string match *u_alb* $name]} {
    error "floorplan: macro $name is not a fakeram7_128x64 inside u_alb"
  }
  set leaf [string tolower [regsub -all {\\} $name ""]]
  if {[string match *eax* $leaf]} {
    set role E
  } else {
    set ways [lsort -unique [regexp -all -inline {\d+} [regsub {fakeram7_128x64} $leaf ""]]]
    if {[llength $ways] != 1 || [lindex $ways 0] > 3} {
      error "floorplan: cannot tell the way of macro $name"
    }
    set kind [expr {[string match *tag* $leaf] ? "T" : "R"}]
    set role $kind[lindex $ways 0]
  }
  if {[dict exists $roles $role]} {
    error "floorplan: macros [dict get $roles $role] and $name both look like $role"
  }
  dict set roles $role $name
}

# Cluster flush with the north core edge. Tag macros are mirrored so that their
# pins (all on the west edge) face the result macro across the way's channel;
# the EAX macro faces its own channel. A single row along the north edge placed
# with 4% less wire, but it fits this core only with its channels cut to 8.9 um,
# and the placer did not settle on it, so the cluster stays.
#   north row:  T0 ch R0 | E ch T1 ch R1
#   south row:  T2 ch R2 |      T3 ch R3
set macro_master [[ord::get_db] findMaster fakeram7_128x64]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set gap [expr {2 * $halo}]
set cluster_width [expr {5 * $macro_width + 3 * $channel + $gap}]
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set cluster_left [expr {$core_left + [snap [expr {($core_width - $cluster_width) / 2}] $site_width]}]
set columns [dict create \
  way_a_tag    $cluster_left \
  way_a_result [expr {$cluster_left + $macro_width + $channel}] \
  eax          [expr {$cluster_left + 2 * $macro_width + $channel + $gap}] \
  way_b_tag    [expr {$cluster_left + 3 * $macro_width + 2 * $channel + $gap}] \
  way_b_result [expr {$cluster_left + 4 * $macro_width + 3 * $channel + $gap}]]
dict for {column x} $columns {
  dict set columns $column [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
}

# Macro rows on the M4 grid. The SRAM pins are M4 stripes that the detailed router reaches
# only from a track through their centres, so the cluster drops below flush by the pins'
# offset from the grid, less than one pitch.
set m4_layer [[ord::get_db_tech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4_layer] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set pin_phases {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
      dict set pin_phases [expr {(([$box yMin] + [$box yMax]) / 2) % $m4_pitch}] 1
    }
  }
}
if {[dict size $pin_phases] != 1} {
  error "floorplan: the SRAM pins lie on [dict size $pin_phases] different M4 track offsets"
}
set pin_phase [dict keys $pin_phases]
set height_dbu [$macro_master getHeight]
set flush_dbu [expr {[$core yMax] - $height_dbu}]
set north_dbu [expr {$flush_dbu - ($flush_dbu + $pin_phase - [lindex $m4_tracks 0]) % $m4_pitch}]
# The rows stand apart by whole M4 pitches. Abutted, the wire to the upper row's lowest pin,
# 60 nm above its edge, came too close to the macro below.
set row_gap_dbu [expr {int(ceil($::env(MACRO_ROW_GAP) * [$block getDbUnitsPerMicron] / double($m4_pitch))) * $m4_pitch}]
set south_dbu [expr {$north_dbu - $height_dbu - $row_gap_dbu}]
if {($south_dbu + $pin_phase - [lindex $m4_tracks 0]) % $m4_pitch} {
  error "floorplan: the macro height is not a whole number of M4 pitches, so the rows cannot both be on the grid"
}
set north [um $north_dbu]
set south [um $south_dbu]
puts [format "floorplan: macro rows at %.3f and %.3f um, %.3f um below flush for the M4 grid, %.3f um apart" \
  $north $south [um [expr {$flush_dbu - $north_dbu}]] [um $row_gap_dbu]]
set plan [list \
  T0 way_a_tag $north MY   R0 way_a_result $north R0 \
  E  eax       $north MY   \
  T1 way_b_tag $north MY   R1 way_b_result $north R0 \
  T2 way_a_tag $south MY   R2 way_a_result $south R0 \
  T3 way_b_tag $south MY   R3 way_b_result $south R0]
foreach {role column y orient} $plan {
  set x [dict get $columns $column]
  place_macro -macro_name [dict get $roles $role] -location [list $x $y] -orientation $orient -exact
}
set cluster_right [expr {[dict get $columns way_b_result] + $macro_width}]

# Rows cut around the macros with their halo, then endcaps and taps. The endcaps are
# tap cells, so the 8 um rows in the channels have a tap at each end.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Pins on the core's span of an edge, in the given order, spread evenly
# Pitch and offset from the routing tracks. The LEF's M5 offset lies 12 nm off them, and a
# pin between tracks needs an off-track jog to be reached.
set pin_layer [[[ord::get_db] getTech] findLayer $::env(PIN_LAYER)]
set pin_tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_pitch [um [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]]
set track_offset [um [lindex $pin_tracks 0]]
set pin_width [um [$pin_layer getWidth]]
set pin_depth 0.3
set pin_pitch_max 2.0

proc bus_bits {bus} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port named $bus"
  }
  # Most significant bit first: architecture bit 0 on the left
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc place_pin_groups {groups edge left right} {
  global track_pitch track_offset pin_width pin_depth pin_pitch_max die_height placed
  set names {}
  set slots 0
  foreach group $groups {
    if {$slots} { incr slots 4 }
    foreach bus $group {
      foreach name [bus_bits $bus] {
        lappend names [list $slots $name]
        incr slots
      }
    }
  }
  set pitch [expr {min($pin_pitch_max, ($right - $left) / $slots)}]
  set pitch [expr {max(2, int($pitch / $track_pitch)) * $track_pitch}]
  set start [expr {($left + $right - ($slots - 1) * $pitch) / 2}]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  foreach slot $names {
    lassign $slot index name
    set x [expr {$track_offset + round(($start + $index * $pitch - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    dict incr placed $name
  }
  return $pitch
}

set placed {}

# South: the load/store unit's order, port 0 before port 1
set south_groups {
  {req0_valid req0_ready req0_thread req0_arn req0_tag
   req1_valid req1_ready req1_thread req1_arn req1_tag}
  {arw0_valid arw0_thread arw0_op arw0_reg arw0_data
   arw1_valid arw1_thread arw1_op arw1_reg arw1_data}
  {res0_valid res0_thread res0_tag res0_exc res0_pic res0_asce res0_fetch_only
   res1_valid res1_thread res1_tag res1_exc res1_pic res1_asce res1_fetch_only}
  {tf_req_valid tf_req_ready tf_req_addr tf_req_id}
  {tf_rsp_valid tf_rsp_id tf_rsp_data tf_rsp_err}
}
set south_pitch [place_pin_groups $south_groups south $core_left $core_right]

# North: APB over the left block, clocks and resets over the cluster, scan over the right block
set apb_pitch [place_pin_groups {{apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}} \
  north $core_left $cluster_left]
set clock_pitch [place_pin_groups {{clk rst_n pclk presetn}} north $cluster_left $cluster_right]
set scan_pitch [place_pin_groups {{scan_en scan_mode scan_in scan_out}} north $cluster_right $core_right]

foreach term [$block getBTerms] {
  set name [$term getName]
  if {![dict exists $placed $name]} {
    error "floorplan: port $name has no place in the pin plan"
  }
  if {[dict get $placed $name] != 1} {
    error "floorplan: port $name placed [dict get $placed $name] times"
  }
}

# Summary
set core_area [expr {$core_width * $core_height}]
set report [open $reports/2_floorplan.txt w]
puts $report [format "die              %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "core             %8.3f x %8.3f um (%d rows)" $core_width $core_height $rows]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2 (%d macros)" $macro_area [llength $macros]]
puts $report [format "utilization      %10.2f %% (ceiling %.0f %%)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $::env(CORE_UTILIZATION_MAX)}]]
puts $report [format "cluster          %8.3f .. %8.3f um, %8.3f x %8.3f um" $cluster_left $cluster_right \
  [expr {$cluster_right - $cluster_left}] [expr {2 * $macro_height + [um $row_gap_dbu]}]]
foreach {role column y orient} $plan {
  set inst [$block findInst [dict get $roles $role]]
  set box [$inst getBBox]
  puts $report [format "macro %-3s %-4s %8.3f %8.3f  %s" $role [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
    [$inst getName]]
}
puts $report [format "pin pitch        south %.3f, APB %.3f, clocks %.3f, scan %.3f um" \
  $south_pitch $apb_pitch $clock_pitch $scan_pitch]
close $report
puts [exec cat $reports/2_floorplan.txt]

write_db $flow/2_floorplan.odb
