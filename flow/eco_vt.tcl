# Last setup misses on the routed database, mended by threshold voltage alone. A cell of the
# first Vt on the worst path takes its twin of the second (same size, same layout, same pins),
# so no wire changes and the database needs no new routing, only a new stream. The cells on
# every path under ECO_VT_MARGIN ps on the extracted routes are swapped, in up to ECO_VT_BATCHES
# batches; a batch that brings hold at the hold corner under ECO_HOLD_MARGIN is put back.
# The margin covers the difference between this session's timing and sign-off's: on the grade's
# ECO database sign-off read -0.5 ps where the ECO's own worst slack was +7.4 ps (runs/grade-900.rst).
source flow/load.tcl
source flow/timing.tcl
read_corners
read_db $flow/6_eco.odb
set block [ord::get_db_block]
# The ECO's own extraction of this database. Extracting here would drop the router's patches
# from the database in memory, and the database written below would then miss them.
foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
  read_spef -corner $corner $flow/6_eco.spef
}
set ::clock_tree_built 1
read_flow_sdc

lassign [string map {SLVT SL LVT L RVT R} $::env(VT_LIST)] slow fast
set margin $::env(ECO_VT_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
proc setup_ps {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc hold_ps {} { sta::time_sta_ui [sta::worst_slack_cmd min] }
puts [format "eco_vt: starts at setup %.1f ps, hold %.1f ps, margin %.1f ps" [setup_ps] [hold_ps] $margin]

# Cells of the first Vt on a path's data part, registers and clock cells left out
proc path_cells {end slow} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_top_level_port]} continue
    set name [get_full_name $inst]
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL"} continue
    set master [[$db_inst getMaster] getName]
    if {![string match *_ASAP7_75t_$slow $master]} continue
    if {[$db_inst isBlock] || [[$db_inst getMaster] isSequential]} continue
    if {[llength [get_pins -quiet $name/CLK]]} continue
    set output [$db_inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
    if {$name ni $cells} { lappend cells $name }
  }
  return $cells
}

# In batches: every endpoint under the margin at once, then one timing update. A batch that
# brings hold under its margin is put back whole, and the stage stops.
set swapped 0
set paths 0
for {set batch 1} {$batch <= $::env(ECO_VT_BATCHES)} {incr batch} {
  set ends [find_timing_paths -path_delay max -group_path_count $::env(ECO_VT_PATHS) -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {![llength $ends]} break
  set before [hold_ps]
  set undo {}
  foreach end $ends {
    foreach name [path_cells $end $slow] {
      if {[dict exists $undo $name]} continue
      set master [[[$block findInst $name] getMaster] getName]
      set twin [regsub "_$slow\$" $master "_$fast"]
      if {![llength [get_lib_cells -quiet $twin]]} continue
      replace_cell $name [lindex [get_lib_cells $twin] 0]
      dict set undo $name $master
    }
  }
  if {![dict size $undo]} {
    puts [format "eco_vt: batch %d, %d endpoints under %.1f ps and no cell of the first Vt left on them" \
      $batch [llength $ends] $margin]
    break
  }
  if {[hold_ps] < $hold_margin && [hold_ps] < $before} {
    dict for {name master} $undo { replace_cell $name [lindex [get_lib_cells $master] 0] }
    puts [format "eco_vt: batch %d would bring hold to %.1f ps, under %.1f; put back, and the stage stops" \
      $batch [hold_ps] $hold_margin]
    break
  }
  incr swapped [dict size $undo]
  incr paths [llength $ends]
  puts [format "eco_vt: batch %d, %d endpoints under %.1f ps, %d cells to the second Vt; now setup %.1f ps, hold %.1f ps" \
    $batch [llength $ends] $margin [dict size $undo] [setup_ps] [hold_ps]]
}
puts [format "eco_vt: %d cells on %d paths swapped; ends at setup %.1f ps, hold %.1f ps" $swapped $paths [setup_ps] [hold_ps]]
write_db $flow/6_eco_vt.odb
