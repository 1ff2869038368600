# Finish of lart: fill, final database, DEF, netlist and GDS
source flow/load.tcl
source flow/timing.tcl
source flow/clock_report.tcl
read_corners
read_db $::env(FINISH_INPUT)
set block [ord::get_db_block]

# Filler in every gap of every row, of each flavour's implant; taps stay where they are.
# No decap, which the routed wires do not leave room for.
set fillers {}
foreach flavour $::env(VT_LIST) {
  set tag [string map {SLVT SL LVT L} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Database and DEF before any extraction, which drops the router's patches
# A net that bears an instance's name cannot be written as a flat Verilog netlist, where nets
# and instances share one name space: sign-off then finds the net without parasitics.
# flow/clock_tree.tcl names its nets apart from its cells, so this finds none unless another
# step named a net as a cell; such a net takes the suffix _net here, and only the name changes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} { error "finish: ${name}_net exists already" }
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed that shared an instance's name"

write_db $flow/6_final.odb
write_def $flow/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $flow/6_final.v

# GDS: the cells' layouts from the platform copy, streamed by KLayout with the seven-layer
# technology. The kit ships no layout for fakeram7_128x64, so the macro stays an empty
# cell that sign-off treats as a black box.
set macro_gds [file join $::env(FLOW_HOME) platforms asap7 gds fakeram7_128x64.gds]
set layouts [glob $platform/gds/*.gds]
if {[file exists $macro_gds]} {
  lappend layouts $macro_gds
  set empty ""
} else {
  puts "finish: no layout for fakeram7_128x64 in the kit; its cell stays empty"
  set empty {^fakeram7_128x64$}
}
# write_def joins a segment with the short zero-extension segment after it and drops the first
# one's end extension, so the GDS would miss a few nm of wire that the database has
exec python3 flow/split_def_paths.py $flow/6_final.def $flow/6_final_stream.def >@ stdout
set stream [list env GDS_ALLOW_EMPTY=$empty klayout -zz \
  -rd design_name=$::env(DESIGN) -rd in_def=$flow/6_final_stream.def -rd in_files=[join $layouts " "] \
  -rd seal_file= -rd out_file=$flow/6_final.gds -rd tech_file=$platform/klayout/asap7_7m.lyt -rd layer_map= \
  -r [file join $::env(FLOW_HOME) util def2stream.py]]
if {[catch {exec {*}$stream >& $::env(LOGS_DIR)/finish_stream.log} result]} {
  puts [exec tail -20 $::env(LOGS_DIR)/finish_stream.log]
  error "finish: GDS stream failed: $result"
}
catch {exec grep -E {ERROR|WARNING|All LEF|orphan} $::env(LOGS_DIR)/finish_stream.log} lines
puts $lines

# Timing of the final database on its own extraction, read before the SDC so that the
# port budgets' reference register is chosen on extracted delays
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow/6_final.spef
foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
  read_spef -corner $corner $flow/6_final.spef
}
set ::clock_tree_built 1
read_flow_sdc
report_clock_tree $reports/6_final_clock_tree.txt
report_stage_timing 6_final
report_design_area >> $reports/6_final_timing.txt
save_image -resolution 0.1 $reports/6_final.png
