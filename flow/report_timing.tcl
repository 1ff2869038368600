# Hand-off timing of a layout database, one mode at one corner a session
source flow/load.tcl
source flow/clock_report.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORTS_OUT)
set work $::env(REPORTS_WORK)
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set report $out/timing_${mode}_$corner.txt
file mkdir $out $work

# Setup at the slow corner, hold at the fast one
if {$corner eq $::env(SIGNOFF_CORNER_SETUP)} {
  set side max
  set check setup
} elseif {$corner eq $::env(SIGNOFF_CORNER_HOLD)} {
  set side min
  set check hold
} else {
  error "report_timing: $corner is neither the setup nor the hold corner"
}

define_corners $corner
foreach lib [liberty_files $corner] {
  read_liberty -corner $corner $lib
}
read_db $database
set source "$database (sha256 [string range [lindex [exec sha256sum $database] 0] 0 15])"
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  use_platform_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The mode's constraints as handed over, read after the parasitics so that the port budgets
# count from the extracted tree
set ::clock_tree_built 1
utl::teeStringBegin
namespace eval ::mode_sdc [list source $::env(SDC_[string toupper $mode])]
set messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $messages]} {
  error "report_timing: $::env(SDC_[string toupper $mode]) did not read cleanly"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Interfaces by port name, as the constraints group them
set interfaces {
  requests      {req*}
  {AR writes}   {arw*}
  results       {res*}
  {table fetch} {tf_*}
  APB           {apb_*}
  scan          {scan_*}
  resets        {rst_n presetn}
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set covered {}
foreach {name patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "report_timing: no port matches $patterns"
  }
  foreach port $ports { dict set covered [get_full_name $port] $name }
}
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  if {![dict exists $covered $name]} {
    error "report_timing: port $name belongs to no interface"
  }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc by_direction {ports direction} {
  return [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
}

# Worst slack of the paths that start or end at a port, or nothing when none is timed
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set slacks [lmap end $ends { get_property $end slack }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

set handle [open $report w]
puts $handle "lart timing, mode $mode at $corner ($check): flow/report_timing.tcl on $source"
puts $handle "Parasitics $parasitics, constraints $::env(SDC_[string toupper $mode]), propagated clocks, times in ps."

# Summary
set worst [sta::worst_slack_cmd $side]
if {abs($worst) > 1e-6} {
  error "report_timing: no $check check is timed"
}
puts $handle "\nSummary\n"
puts $handle [format "  %-5s worst slack %8s  total negative %10s  failing endpoints %d" $check [ps $worst] \
  [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]

# Clock tree
set tree_file $work/clock_tree_${mode}_$corner.txt
report_clock_tree $tree_file
set tree [string trim [exec cat $tree_file]]
foreach clock {clk pclk} {
  if {![regexp -line "^$clock +$corner +\[1-9\]\\d* " $tree]} {
    error "report_timing: no clock tree figures for $clock at $corner"
  }
}
puts $handle "\nClock tree: arrival of the rising edge at the register clock pins (insertion delay) and its\
  spread (skew), then each SRAM clock pin against the registers' mean\n"
puts $handle $tree

# Skew of clk over every sink, registers and macro clock pins, against the grade's limit
set times {}
foreach pin [sta::all_registers -clock_pins] {
  set arrivals [clock_pin_arrivals $pin]
  if {[dict exists $arrivals clk $corner]} { lappend times [dict get $arrivals clk $corner] }
}
if {![llength $times]} {
  error "report_timing: no clk arrival at any sink"
}
set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
set limit $::env(CLOCK_SKEW_LIMIT_PS)
puts $handle [format "\nclk over all %d sinks, registers and macros: %.1f to %.1f ps, skew %.1f ps, %s the %s ps\
  limit at %s" [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew \
  [expr {$skew <= $limit ? "within" : "over"}] $limit $::env(SIGNOFF_CORNER_SETUP)]

# Port budgets
puts $handle "\nPort budgets: worst $check slack over each interface's ports, with the port that sets it. The\
  budgets are the external delays of $::env(SDC_[string toupper $mode]), and the timed column counts the ports with a\
  timed $check path.\n"
set row "%-12s %-4s %6s %6s %10s  %s"
puts $handle [format $row interface dir ports timed slack port]
foreach {name patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  foreach direction {input output} {
    set group [by_direction $ports $direction]
    if {![llength $group]} continue
    set worst ""
    set worst_port "-"
    set timed 0
    foreach port $group {
      set value [port_slack $port $side]
      if {$value eq ""} continue
      incr timed
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set worst_port [get_full_name $port]
      }
    }
    puts $handle [format $row $name [string map {input in output out} $direction] [llength $group] $timed \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $worst_port]
  }
}

# Port registers: the registers that an interface's inputs reach first, and those that drive
# its outputs, without the macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
set arrivals {}
set all_times {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $macros $name]} continue
  dict for {clock corners} [clock_pin_arrivals $pin] {
    set time [dict get $corners $corner]
    dict set arrivals $name $clock $time
    dict lappend all_times $clock $time
  }
}
set means [dict map {clock times} $all_times { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]

puts $handle "\nPort registers: the registers that each interface's inputs reach first and those that drive its\
  outputs, through logic and enabled arcs only, with the spread of their clock arrival (late, rising edge).\
  The last column is their mean arrival less the mean over all registers of the clock.\n"
set row "%-12s %-4s %-5s %9s %9s %9s %9s %9s %9s"
puts $handle [format $row interface dir clock registers "min" mean max spread "- mean"]
set found 0
foreach {name patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  foreach direction {input output} {
    set group [by_direction $ports $direction]
    if {![llength $group]} continue
    if {$direction eq "input"} {
      set pins [get_fanout -from $group -endpoints_only -flat -trace_arcs enabled]
    } else {
      set pins [get_fanin -to $group -startpoints_only -flat -trace_arcs enabled]
    }
    set times {}
    set registers {}
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set inst_name [get_full_name $inst]
      if {![dict exists $arrivals $inst_name] || [dict exists $registers $inst_name]} continue
      dict set registers $inst_name 1
      dict for {clock time} [dict get $arrivals $inst_name] { dict lappend times $clock $time }
    }
    set label [string map {input in output out} $direction]
    if {![dict size $times]} {
      puts $handle [format "%-12s %-4s %-5s %9d" $name $label - 0]
      continue
    }
    incr found
    dict for {clock values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format $row $name $label $clock [llength $values] [format %.1f $low] [format %.1f $mean] \
        [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f [expr {$mean - [dict get $means $clock]}]]]
    }
  }
}
if {!$found} {
  error "report_timing: no interface reaches a register"
}

# Electrical limits
set limits_file $work/limits_${mode}_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_file
set limits [string trim [exec cat $limits_file]]
puts $handle "\nSlew, capacitance and fanout limits, violators only\n"
puts $handle [expr {$limits eq "" ? "none" : $limits}]

puts $handle "\nWorst $check paths, five for each path group\n"
close $handle
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
if {![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} [exec cat $report]]} {
  error "report_timing: no path in the worst-path section"
}
puts [exec head -40 $report]
