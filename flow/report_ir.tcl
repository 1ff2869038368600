# Static IR drop of a layout database on VDD and VSS at the power corner
source flow/load.tcl
set out $::env(REPORTS_OUT)
set work $::env(REPORTS_WORK)
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set corner $::env(IR_CORNER)
set supply $::env(IR_SUPPLY)
set macro_watts [expr {$::env(IR_MACRO_MW) / 1000.0}]
set saif $::env(IR_ACTIVITY)
set scope $::env(IR_ACTIVITY_SCOPE)
file mkdir $out $work

# Toggle counts and high time of every net the bench traced under scope. The SAIF gives
# names without escapes, and the simulation's copy of the netlist calls each _N_ trace_N_.
proc read_activity {file scope} {
  set nets {}
  set open {}
  set path ""
  set duration 0
  set timescale 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
      lappend open [string map {\\ {}} $name]
      set path [join [lsearch -all -inline -not -exact $open ""] /]
    } elseif {[regexp {^\s*\(\w+\s*$} $line]} {
      lappend open ""
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set open [lrange $open 0 end-1]
      set path [join [lsearch -all -inline -not -exact $open ""] /]
    } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$} $line -> name high toggles]} {
      if {$path eq $scope} {
        regsub {^trace(_\d+_)$} [string map {\\ {}} $name] {\1} name
        dict set nets $name [list $toggles $high]
      }
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+)\s*(\w+)\)} $line -> multiplier unit]} {
      set timescale [expr {$multiplier * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {![regexp {^\s*(//.*)?$} $line] && ![regexp {^\(\w+ [^()]*\)$} $line]} {
      error "report_ir: unparsed line in $file: $line"
    }
  }
  close $handle
  if {!$duration || !$timescale} {
    error "report_ir: $file gives no duration or time scale"
  }
  if {![dict size $nets]} {
    error "report_ir: $file has no nets under $scope"
  }
  return [list $nets [expr {$duration * $timescale}] $duration]
}

# The trace first, so that a bad one stops the run before the database is read
if {$saif ne ""} {
  lassign [read_activity $saif $scope] nets seconds duration
}

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set source "$database (sha256 [string range [lindex [exec sha256sum $database] 0] 0 15])"

# Grid resistance from the platform's layer and via RC, since the kit's LEF gives none
use_platform_rc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
utl::teeStringBegin
namespace eval ::func_sdc [list source $::env(SDC_FUNC)]
set messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $messages]} {
  error "report_ir: $::env(SDC_FUNC) did not read cleanly"
}
set_propagated_clock [all_clocks]

# Workload activity on the driver of every net the bench saw, and the rest propagated from them.
# The input ports get a default, which a port found in the trace overrides.
set_power_activity -input -activity 0.1 -duty 0.5
if {$saif ne ""} {
  set drivers 0
  set annotated 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    incr drivers
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $nets $name]} continue
    lassign [dict get $nets $name] toggles high
    sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {double($high) / $duration}]
    incr annotated
  }
  set inputs 0
  set traced 0
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    incr inputs
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $nets $name]} continue
    lassign [dict get $nets $name] toggles high
    set_power_activity -input_ports $port -density [expr {$toggles / $seconds * [sta::time_ui_sta 1.0]}] \
      -duty [expr {double($high) / $duration}]
    incr traced
  }
  if {$annotated < 0.99 * $drivers} {
    error "report_ir: only $annotated of $drivers driven nets found in $saif"
  }
  set activity "Activity: the bench's workload test on the netlist of the database, [format %.0f [expr {$seconds * 1e9}]]\
    ns from $saif. It sets the drivers of $annotated of $drivers nets, and the rest is propagated.\
    Of the $inputs data inputs, $traced take their activity from the trace and the others toggle 0.1 times\
    a clk cycle."
} else {
  set activity "Activity: DEFAULT, not the workload. Every data input toggles 0.1 times a clk cycle and the\
    registers and gates propagate it. The bench's activity was not used for this report."
}

# Cell power at the corner, and each macro at its budget
report_power > $work/ir_power.txt
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "report_ir: no macros in $database"
}

# Both rails, fed at the block's M7 supply pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $work/ir_$net.csv
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: (\S+) V} $text -> worst] || ![regexp {Average IR drop\s*: (\S+) V} $text -> average]
      || ![regexp {Total power\s*: (\S+) W} $text -> total]} {
    error "report_ir: no IR figures for $net"
  }

  # Worst supply pin, from the solver's own voltages
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set handle [open $work/ir_$net.csv]
  gets $handle
  set pin_drop -1
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      error "report_ir: unparsed line in $work/ir_$net.csv: $line"
    }
    incr pins
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $pin_drop} {
      set pin_drop $drop
      set pin "$inst/$terminal at ($x, $y) on $layer"
    }
  }
  close $handle
  if {!$pins} {
    error "report_ir: no supply pins in the voltages of $net"
  }
  dict set results $net [list $worst $average $total $pin_drop $pin $pins]
}

# Outline for the drop maps
set handle [open $work/ir_outline.tsv w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $handle [join [list $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
foreach inst $macros {
  set box [$inst getBBox]
  puts $handle [join [list macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $handle

set power [string trim [exec cat $work/ir_power.txt]]
if {![regexp -line {^Total\s} $power]} {
  error "report_ir: report_power gave no total"
}
set handle [open $out/ir.txt w]
puts $handle "lart static IR drop: flow/report_ir.tcl on $source"
puts $handle "Corner $corner at $supply V, parasitics $parasitics, constraints $::env(SDC_FUNC)."
puts $handle $activity
puts $handle "Macros: [llength $macros] at $::env(IR_MACRO_MW) mW each, in place of their Liberty power. Each\
  rail is fed at the block's M7 supply pins as ideal sources, and the grid's resistance is the platform's\
  layer and via RC.\n"
puts $handle [format "%-5s %11s %12s %10s %10s %12s  %s" rail "worst (mV)" "% of supply" "mean (mV)" "load (mW)" \
  "pin (mV)" "worst supply pin"]
dict for {net figures} $results {
  lassign $figures worst average total pin_drop pin pins
  puts $handle [format "%-5s %11.2f %12.2f %10.3f %10.2f %12.2f  %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}] [expr {1000 * $average}] [expr {1000 * $total}] [expr {1000 * $pin_drop}] $pin]
}
puts $handle "\nThe worst and mean drops are the solver's over every node of the rail. The pin column is the\
  worst of the [lindex [dict get $results VDD] 5] cell and macro supply pins in its voltage file, and the drop maps\
  show those pins. The solver gives each macro a single pin node, which carries the macro's whole $::env(IR_MACRO_MW) mW."
puts $handle "\nCell power at $corner (the macros' lines are their Liberty figures, not the $::env(IR_MACRO_MW) mW\
  given to the solver)\n"
puts $handle $power
close $handle
puts [exec cat $out/ir.txt]
