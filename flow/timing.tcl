# Constraints and timing reports shared by the stages after placement

# Functional constraints. Any warning while reading them stops the run. The flow leaves
# scan_en free and bounds it as placement does, so that shift paths get hold repair.
proc read_flow_sdc {} {
  utl::teeStringBegin
  namespace eval ::flow_sdc [list source $::env(SDC_FUNC)]
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "the functional SDC did not read cleanly"
  }
  # The enable counts from the registers' mean clock arrival, as in shift mode, so that
  # only the tree's skew and not its whole latency shows as hold on the scan flops.
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::flow_sdc::core 0 [get_ports scan_en]
  set_input_delay {*}$::flow_sdc::apb 0 [get_ports scan_en] -add_delay
  set_max_delay 7500 -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Worst slack and total negative slack at each corner, in ps
proc slack_summary {} {
  set lines {}
  foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner {*}$values]
  }
  return [join $lines \n]
}

# Slack summary, electrical violations and the worst paths of a stage
proc report_stage_timing {stage} {
  set reports $::env(REPORTS_DIR)
  set summary [slack_summary]
  puts $summary
  set handle [open $reports/${stage}_timing.txt w]
  puts $handle $summary
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.txt
  foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_hold_$corner.txt
  }
}
