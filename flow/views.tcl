# Hand-off views of lart from the final database, one kind of view a session
source flow/load.tcl

set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set kind $::env(VIEW_KIND)
set database $flow/6_final.odb
file mkdir $views
set source_note "$database (sha256 [string range [lindex [exec sha256sum $database] 0] 0 15])"

proc add_header {path line} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts -nonewline $handle "$line\n$text"
  close $handle
}

# The SDC of a mode, with the commands named in drop left out. Any warning while
# reading it stops the run.
proc read_mode_sdc {mode drop} {
  set handle [open $::env(SDC_[string toupper $mode])]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $drop} continue
    lappend kept $line
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  namespace eval ::view_sdc [join $kept \n]
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "views: $::env(SDC_[string toupper $mode]) did not read cleanly"
  }
}

switch $kind {
  abstract {
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Abstract LEF. The writer blocks each used layer over the bounding box of the
    # contents, which here stops at the core's east and west edges. A scratch
    # obstruction over the die makes it close the whole outline; the database is not
    # written back.
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    add_header $views/$design.lef "# Abstract of $design, written by flow/views.tcl (write_abstract_lef) from $source_note"

    # Pin order: signal pins along each edge, west to east or south to north, then
    # the supply straps across the area
    set rows {}
    foreach term [$block getBTerms] {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
          if {[$term getSigType] in {POWER GROUND}} {
            set edge area
            set along $x
          } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set along $x
          } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
          } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
          } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
          } else {
            error "views: pin [$term getName] does not touch the outline"
          }
          lappend rows [list $edge $along [$term getName] [string tolower [$term getIoType]] \
            [[$box getTechLayer] getName] [um $x] [um $y]]
        }
      }
    }
    set handle [open $views/${design}_pins.csv w]
    puts $handle "# Pin order of $design, written by flow/views.tcl from $source_note"
    puts $handle "edge,index,port,direction,layer,x_um,y_um"
    foreach edge {south north west east area} {
      set index 0
      foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr index] $name $direction $layer $x $y]
      }
    }
    close $handle
  }

  sdc {
    # Both sign-off corners, so that the port budgets' reference register is the
    # flow's choice
    set mode $::env(VIEW_MODE)
    read_corners
    read_db $database
    foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
      read_spef -corner $corner $flow/6_final.spef
    }
    read_mode_sdc $mode {}
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    add_header $views/${design}_$mode.sdc \
      "# Constraints of $design in mode $mode, written by flow/views.tcl (write_sdc) from $::env(SDC_[string toupper $mode]) and $source_note"
  }

  liberty {
    # Only this corner is loaded: with two, the fast model takes the slow corner's
    # clock-to-output. write_timing_model sets the SDC's port delays, loads and derates
    # aside, but it adds an input's driving cell to every arc, and a load it sets
    # aside stays in the arrivals while its tables add the parent's load again. The
    # SDC is read without all of these, which leaves the model as it would be and
    # the arrivals below as the model's own.
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    read_db $database
    read_spef $flow/6_final.spef
    read_mode_sdc func {set_driving_cell set_load set_input_delay set_output_delay set_timing_derate}
    set late $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $late
    add_header $late "/* Timing model of $design at $corner in mode func, written by flow/views.tcl\
      (write_timing_model) from $source_note */"

    # Early copy. The model has one clock-to-output table an output, built on the late
    # arrival, and at this block the early one is up to a few hundred ps sooner, which
    # would hide hold misses in the parent. The copy moves each table down by the
    # output's gap between its late and early arrival from each clock, and is read
    # with read_liberty -min beside the model.
    sta::worst_slack_cmd max
    set gaps {}
    set largest 0.0
    set tables 0
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set found {}
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            set clock [lindex [$path tag] 3]
            if {$clock eq "unclocked"} continue
            set clock [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $clock $transition $side]
            if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
              dict set found $key $time
            }
          }
          $paths finish
        }
      }
      dict for {key time} $found {
        lassign $key clock transition side
        if {$side eq "max"} {
          set gap [expr {$time - [dict get $found [list $clock $transition min]]}]
          dict set gaps $name $clock $transition $gap
          set largest [expr {max($largest, $gap)}]
          incr tables
        }
      }
    }

    set handle [open $late]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set early $views/${design}_${corner}_early.lib
    set handle [open $early w]
    puts $handle "/* Early clock-to-output of $design at $corner in mode func, for read_liberty -min beside\
      ${design}_$corner.lib; written by flow/views.tcl from $source_note */"
    set pin ""
    set clock ""
    set table ""
    set moved 0
    foreach line [lrange $lines 1 end] {
      if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
        set clock ""
      }
      regexp {^\s*related_pin : "(.*)";} $line -> clock
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
      if {[regexp {^\s*library \((\S+)\)} $line -> library]} {
        set line [string map [list "($library)" "(${library}_early)"] $line]
      }
      if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]
          && $table in {cell_rise cell_fall} && [dict exists $gaps $pin $clock]} {
        set gap [dict get $gaps $pin $clock [string map {cell_ ""} $table]]
        set numbers {}
        foreach value [split $values ,] {
          lappend numbers [format %.5f [expr {[string trim $value] - $gap}]]
        }
        set line "$head[join $numbers ,]$tail"
        incr moved
      }
      puts $handle $line
    }
    close $handle
    if {$moved != $tables} {
      error "views: moved $moved clock-to-output tables of the $tables found"
    }
    puts [format "views: early copy of %d outputs, %d tables moved by up to %.1f ps" [dict size $gaps] $tables $largest]
  }

  default {
    error "views: unknown VIEW_KIND $kind"
  }
}
