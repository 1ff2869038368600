# Edits of a functional patch on the routed database

proc eco_connect {instance pin net} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "eco_edit: no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_edit: no pin $pin on $instance" }
  set target [$block findNet $net]
  if {$target eq "NULL"} { error "eco_edit: no net $net" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $target
}

# The SI pin that a register's output reaches, directly or through the chain's buffers and
# hold delay cells
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set found [scan_successor [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# A new scan register takes its sibling's clock net, scan enable and place, and goes in
# front of the sibling's successor on the chain, after any buffers between them
proc eco_register {name sibling_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} { error "eco_edit: no register $sibling_name" }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  set output_net [[$inst findITerm QN] getNet]
  set next [scan_successor [[$sibling findITerm QN] getNet]]
  if {$next eq ""} { error "eco_edit: no scan successor of $sibling_name" }
  set chain_net [$next getNet]
  $next disconnect
  $next connect $output_net
  [$inst findITerm SI] connect $chain_net
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
}

# Dead cells and the nets that they leave empty
proc eco_remove {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_edit: no instance $name to remove" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  set emptied 0
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  puts "eco_edit: [llength $names] cells removed, $emptied nets emptied"
}

# New cells start at the centre of the placed cells that they connect to, in three passes
# so that cells between new cells find their place; detailed placement then legalizes them
proc eco_place {insts} {
  foreach pass {1 2 3} {
    foreach inst $insts {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
          set box [$neighbour getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "eco_edit: [llength $insts] new cells placed"
}
