# Platform copy, corners and parasitic estimates shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# The kit's SIMPLE Liberty puts timing groups on output pins, and OpenSTA warns at each
suppress_message STA 1212

set platform $::env(PLATFORM_DIR)
set flow $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

proc liberty_files {corner} {
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach flavour $::env(VT_LIST) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files "$::env(PLATFORM_DIR)/lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $dates $group].lib"
    }
  }
  # RVT buffers serve only as the SDC's driving cell
  lappend files "$::env(PLATFORM_DIR)/lib/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib"
  lappend files "$::env(PLATFORM_DIR)/lib/fakeram7_128x64.lib"
  return $files
}

proc read_platform_lefs {} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_7m.lef
  foreach flavour $::env(VT_LIST) {
    set tag [string map {SLVT SL LVT L} $flavour]
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef
}

# Setup at SS, hold at FF
proc read_corners {} {
  define_corners $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)
  foreach corner [list $::env(SIGNOFF_CORNER_SETUP) $::env(SIGNOFF_CORNER_HOLD)] {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc use_platform_rc {} {
  source $::env(PLATFORM_DIR)/rc.tcl
}

proc keep_cells_out {} {
  set_dont_use $::env(DONT_USE)
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Sites kept free on each side of every cell when it is legalized, for pin access on M2
proc pad_cells {} {
  set sites $::env(CELL_PAD_SITES)
  set_placement_padding -global -left $sites -right $sites
}
