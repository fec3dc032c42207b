# payload pin registers' gated branch at the mean arrival of the flops
# The port budget counts from the mean clock arrival of the flops of clk, and the pin registers
# sat 13 to 34 ps after it at the fast corner behind their clock gate. The gate is fed from the
# net up its branch at which the registers land nearest the mean. The move is kept only if the
# input paths and the pin-to-payload paths together need less hold delay at the fast corner.

proc early_arrival {pin} {
  get_property [get_pins $pin] arrival_min_rise
}

proc mean_early_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [early_arrival $name]}]
  }
  expr {$total / [llength $names]}
}

proc clock_pins_of {pattern} {
  lmap inst [get_cells $pattern] { expr {"[get_full_name $inst]/CLK"} }
}

proc hold_need {pins margin} {
  set need 0.0
  foreach pin $pins {
    set need [expr {$need + max(0.0, $margin - [hold_slack $pin])}]
  }
  return $need
}

set block [ord::get_db_block]
set gate [$block findInst u_input.u_pin_gate.u_icg]
set pin_clocks [clock_pins_of u_input.pin_data*]
set input_ends [lmap inst [get_cells u_input.pin_data*] { get_pins [get_full_name $inst]/D }]
set payload_ends [lmap inst [get_cells u_input.payload*] { get_pins [get_full_name $inst]/D }]
set flop_clocks {}
foreach pin [get_pins */CLK] {
  set inst [get_property $pin instance]
  if {[string match SDFH* [get_property $inst ref_name]] && [get_name [get_property $pin clocks]] eq "clk"} {
    lappend flop_clocks [get_full_name $pin]
  }
}

proc pin_branch_report {label} {
  upvar pin_clocks pin_clocks flop_clocks flop_clocks input_ends input_ends payload_ends payload_ends
  set mean [mean_early_arrival $flop_clocks]
  set arrivals [lmap name $pin_clocks { early_arrival $name }]
  set need [expr {[hold_need $input_ends [hold_margin payload]] + [hold_need $payload_ends [hold_margin flop]]}]
  utl::report [format "%s: pin registers at %.1f to %.1f ps against a mean of %.1f ps (fast, early), hold need %.1f ps" \
    $label [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $need]
  return [list [expr {[mean_early_arrival $pin_clocks] - $mean}] $need]
}

lassign [pin_branch_report "Pin branch before"] offset need_before

# candidate nets up the gate's branch, through buffers only
set clock_input [$gate findITerm CLK]
set old_net [$clock_input getNet]
set candidates {}
set net $old_net
while {[set driver [driver_of $net]] ne ""} {
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    break
  }
  set net [[$buffer findITerm A] getNet]
  lappend candidates $net
}

# The gate is tried on each net in turn, because its own delay changes with the net it joins
# and the pin registers are part of the mean, so an arrival difference up the branch does not
# move them by as much. Registers within 5 ps of the mean, about the spread of one leaf, are
# taken as at the mean.
set best [list $old_net $offset]
if {abs($offset) <= 5.0} {
  set candidates {}
}
foreach net $candidates {
  $clock_input disconnect
  $clock_input connect $net
  estimate_parasitics -placement
  set tried [expr {[mean_early_arrival $pin_clocks] - [mean_early_arrival $flop_clocks]}]
  utl::report [format "Pin branch: on %s the pin registers sit %+.1f ps from the mean" [$net getName] $tried]
  if {abs($tried) < abs([lindex $best 1])} {
    set best [list $net $tried]
  }
}
if {[$clock_input getNet] ne [lindex $best 0]} {
  $clock_input disconnect
  $clock_input connect [lindex $best 0]
  estimate_parasitics -placement
}

if {[lindex $best 0] eq $old_net} {
  utl::report [format "Pin branch: the registers sit %+.1f ps from the mean on the gate's own net, nothing moved" $offset]
} else {
  lassign [pin_branch_report "Pin branch after"] offset_after need_after
  if {$need_after < $need_before} {
    utl::report [format "Pin branch: gate moved from %s to %s, hold need %.1f -> %.1f ps" \
      [$old_net getName] [[lindex $best 0] getName] $need_before $need_after]
  } else {
    $clock_input disconnect
    $clock_input connect $old_net
    estimate_parasitics -placement
    utl::report [format "Pin branch: kept on %s, the move raised the hold need from %.1f to %.1f ps" \
      [$old_net getName] $need_before $need_after]
  }
}

# buffers left without loads up the branch are removed
set net $old_net
while {[$clock_input getNet] ne $net && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    break
  }
  set buffer [$driver getInst]
  set next [[$buffer findITerm A] getNet]
  utl::report "Pin branch: removed [$buffer getName], left without loads"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $next
}
