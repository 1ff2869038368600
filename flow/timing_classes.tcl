# Setup slack of a database by unit and by path class, with the clock skew of the worst paths
source flow/load.tcl
source flow/clock_report.tcl
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set sdc $::env(REPORT_SDC)
set report $::env(REPORT_FILE)
set ideal [expr {[info exists ::env(REPORT_IDEAL)] && $::env(REPORT_IDEAL)}]
set corner $::env(SIGNOFF_CORNER_SETUP)
set window 150.0

define_corners $corner
foreach lib [liberty_files $corner] {
  read_liberty -corner $corner $lib
}
read_db $database
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  use_platform_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built [expr {!$ideal}]
utl::teeStringBegin
namespace eval ::mode_sdc [list source $sdc]
set messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $messages]} {
  error "timing_classes: $sdc did not read cleanly"
}
if {!$ideal} { set_propagated_clock [all_clocks] }
set clocks [expr {$ideal ? "ideal clocks" : "propagated clocks"}]

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

# Unit of an instance: its first level of hierarchy
proc unit_of {name {port 0}} {
  if {$port} { return "port [lindex [split $name _] 0]" }
  if {[regexp {^(u_[a-z_]+)[.](u_[a-z_]+)[.]} $name -> unit sub]} { return $unit.$sub }
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} { return $unit }
  return top
}

# Path class from the start and end points; ports have no instance
proc path_class {start end start_is_port end_is_port start_is_macro} {
  if {$start_is_macro} { return "macro read" }
  if {$start_is_port} {
    foreach {pattern class} {req* "request inputs" arw* "register-write inputs" tf_* "fetch-return inputs"
                             apb_* "APB inputs" scan_* "scan inputs"} {
      if {[string match $pattern $start]} { return $class }
    }
    return "reset inputs"
  }
  if {$end_is_port} {
    foreach {pattern class} {res* "result outputs" req*_ready "ready outputs" tf_req* "fetch-request outputs"
                             apb_* "APB outputs"} {
      if {[string match $pattern $end]} { return $class }
    }
    return "scan outputs"
  }
  if {[string match u_req.u_ualb.* $start]} { return "micro-ALB compare and fan-out" }
  return internal
}

# Late rising arrival of clk at a register's clock pin, or 0 at a port
proc clock_arrival {inst} {
  if {$inst eq "NULL" || $::ideal} { return 0.0 }
  foreach pin [get_pins -quiet "[get_full_name $inst]/CLK [get_full_name $inst]/clk"] {
    set arrivals [clock_pin_arrivals $pin]
    foreach clock {clk pclk} {
      if {[dict exists $arrivals $clock $::corner]} { return [dict get $arrivals $clock $::corner] }
    }
  }
  return 0.0
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set rows {}
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_inst [$start_pin instance]
  set end_inst [$end_pin instance]
  set start_port [expr {$start_inst eq "NULL" || [get_full_name $start_inst] eq ""}]
  set end_port [expr {$end_inst eq "NULL" || [get_full_name $end_inst] eq ""}]
  set start [expr {$start_port ? [get_full_name $start_pin] : [get_full_name $start_inst]}]
  set finish [expr {$end_port ? [get_full_name $end_pin] : [get_full_name $end_inst]}]
  if {$start_port} { set start_inst NULL }
  if {$end_port} { set end_inst NULL }
  set is_macro [dict exists $macros $start]
  set slack [get_property $end slack]
  set launch [clock_arrival $start_inst]
  set capture [clock_arrival $end_inst]
  set data [expr {[ps [$end data_arrival_time]] - $launch}]
  lappend rows [list $slack [path_class $start $finish $start_port $end_port $is_macro] [unit_of $start $start_port] [unit_of $finish $end_port] \
    $start $finish $launch $capture $data]
}

set handle [open $report w]
puts $handle "lart setup timing by class at $corner: flow/timing_classes.tcl on $database"
puts $handle "Constraints $sdc, $clocks, parasitics $parasitics, times in ps."
puts $handle ""
puts $handle [format "Summary: worst slack %.1f, total negative %.1f, failing endpoints %d" \
  [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]

# Worst slack and failing endpoints by class and by unit pair
foreach {title key} {"path class" {1} "unit (start -> end)" {2 3}} {
  set groups {}
  foreach row $rows {
    set name [join [lmap index $key { lindex $row $index }] " -> "]
    if {![dict exists $groups $name]} { dict set groups $name [list [lindex $row 0] 0 0] }
    lassign [dict get $groups $name] worst count failing
    incr count
    if {[lindex $row 0] < 0} { incr failing }
    dict set groups $name [list [expr {min($worst, [lindex $row 0])}] $count $failing]
  }
  puts $handle "\nEndpoints within $window ps of failing, by $title\n"
  puts $handle [format "%-40s %9s %9s %9s" $title "worst" "endpoints" "failing"]
  foreach name [lsort [dict keys $groups]] {
    lassign [dict get $groups $name] worst count failing
    lappend sorted [list $worst $name $count $failing]
  }
  foreach item [lsort -real -index 0 $sorted] {
    lassign $item worst name count failing
    puts $handle [format "%-40s %9.1f %9d %9d" $name $worst $count $failing]
  }
  unset sorted
}

# Worst path of each class over all its paths, whether or not it is its endpoint's worst
proc worst_of {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $ends]} { return "-" }
  set end [lindex $ends 0]
  return [format "%.1f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
set classes [list \
  "macro read"                    [list -from [get_cells *u_macro]] \
  "micro-ALB compare and fan-out" [list -from [get_cells u_req.u_ualb*]] \
  "request inputs"                [list -from [get_ports {req*_valid req*_thread req*_arn* req*_tag*}]] \
  "register-write inputs"         [list -from [get_ports arw*]] \
  "fetch-return inputs"           [list -from [get_ports {tf_rsp* tf_req_ready}]] \
  "ready outputs"                 [list -to [get_ports req*_ready]] \
  "result outputs"                [list -to [get_ports res*]] \
  "fetch-request outputs"         [list -to [get_ports {tf_req_valid tf_req_addr* tf_req_id*}]]]
puts $handle "\nWorst path of each class over all its paths\n"
puts $handle [format "%-32s %s" class "slack  start -> end"]
foreach {name selection} $classes {
  puts $handle [format "%-32s %s" $name [worst_of {*}$selection]]
}

# The worst paths with the launch and capture clock arrivals
puts $handle "\nWorst 80 endpoints: late clock arrival at the launch and capture registers, their difference\
  (capture minus launch; 0 at a port), and the data path from the launch clock pin (logic and wire)\n"
puts $handle [format "%8s %8s %8s %8s %8s  %-28s %s" slack launch capture skew data class "start -> end"]
foreach row [lrange $rows 0 79] {
  lassign $row slack class start_unit end_unit start finish launch capture data
  puts $handle [format "%8.1f %8.1f %8.1f %8.1f %8.1f  %-28s %s -> %s" $slack $launch $capture \
    [expr {$capture - $launch}] $data $class $start $finish]
}
close $handle
puts [exec cat $report]
