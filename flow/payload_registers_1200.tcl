# E1 payload registers at the input end of their lane's payload reduction
# Each register goes to the centre of the gates that its output feeds, through inverters and
# buffers, so that the wire from the pin band is carried by the pin-to-E1 stage, which has most
# of its period to spare, and not by the E1-to-E2 reduction.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# gates fed by a net, through single-input cells
proc reduction_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_register $sink] || [[$sink getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(INV|BUF|HB)} [[$sink getMaster] getName]] && [set next [output_net $sink]] ne "NULL"} {
      lappend gates {*}[reduction_gates $next]
    } else {
      lappend gates $sink
    }
  }
  return $gates
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# each register at the centre of its gates, inside the core
proc payload_moves {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moves {}
  foreach inst [$block getInsts] {
    # the database escapes the brackets of a register's name
    if {![regexp {^u_input\.payload\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set gates [lsort -unique [reduction_gates [output_net $inst]]]
    if {![llength $gates]} {
      error "payload register [$inst getName] feeds no reduction gate"
    }
    set sum_x 0
    set sum_y 0
    foreach gate $gates {
      lassign [centre $gate] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / [llength $gates] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $gates] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    lappend moves [list $inst $x $y]
  }
  if {[llength $moves] != 706} {
    error "found [llength $moves] E1 payload registers, not 706"
  }
  return $moves
}

# wire of the pin-to-E1 and E1-to-E2 nets before and after the move
proc stage_wire {moves} {
  set input 0
  set output 0
  foreach move $moves {
    set inst [lindex $move 0]
    set output [expr {$output + [net_length [output_net $inst]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
        set input [expr {$input + [net_length [$iterm getNet]]}]
      }
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($input) / $micron}] [expr {double($output) / $micron}]
}

# The registers follow their gates, and the gates, placed again around the held registers, move
# toward the lane's partial registers.
# The pin registers stay beside their pins while the rest is placed again.
set pin_registers [lmap inst [$block getInsts] {
  expr {[regexp {^u_input\.pin_data\\?\[} [$inst getName]] ? $inst : [continue]}
}]
foreach inst $pin_registers {
  $inst setPlacementStatus FIRM
}
set first [payload_moves]
lassign [stage_wire $first] input_before output_before
set travel 0
foreach round {1 2 3} {
  set moves [payload_moves]
  foreach move $moves {
    lassign $move inst x y
    set box [$inst getBBox]
    set travel [expr {$travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -density $::env(PLACE_DENSITY) -skip_initial_place -timing_driven -routability_driven
}
foreach inst [concat [lmap move [payload_moves] {lindex $move 0}] $pin_registers] {
  $inst setPlacementStatus PLACED
}
lassign [stage_wire $moves] input_after output_after
utl::report [format "E1 payload registers moved in three rounds: %d, mean %.1f um" [llength $moves] \
  [expr {double($travel) / [$block getDbUnitsPerMicron] / [llength $moves]}]]
utl::report [format "pin to E1 nets: %.0f um before, %.0f um after; E1 output nets: %.0f um before, %.0f um after" \
  $input_before $input_after $output_before $output_after]

# the pin band's blockages held the placement clear of it until here
source $::env(FLOW_DIR)/partial_blockages_remove.tcl
