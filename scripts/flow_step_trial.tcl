foreach name {TRIAL_ODB TRIAL_SLOW_LIBS TRIAL_FAST_LIBS TRIAL_CASE TRIAL_DIR BLOCK_SDC PLATFORM_DIR FLOW_DIR
              HOLD_MARGIN_FLOP HOLD_MARGIN_SCAN HOLD_MARGIN_REGFILE HOLD_MARGIN_PAYLOAD HOLD_MARGIN_AHB} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set case $::env(TRIAL_CASE)
if {$case ni {pin_branch_kept pin_branch_reverted valid_hold}} {
  error "unknown case $case"
}

# both corners, as the flow loads them after the tree
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(TRIAL_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
if {![file isfile $::env(TRIAL_ODB)]} {
  error "cannot read $::env(TRIAL_ODB)"
}
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# procedures of the clock tree hook
# driver_of is defined here as the hook defines it, because the hook itself also rebuilds the
# register file branches and cannot be sourced alone.
source $::env(FLOW_DIR)/hold_1_2.tcl
set ::hold_parasitics {-placement}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set failures {}

proc trial_check {passed text} {
  if {$passed} {
    utl::report "Trial check passed: $text"
  } else {
    utl::report "Trial check FAILED: $text"
    lappend ::failures $text
  }
}

proc trial_finish {} {
  if {[llength $::failures]} {
    error "[llength $::failures] trial checks failed"
  }
  utl::report "Trial $::case: every check passed"
}

proc trial_number {name} {
  if {![string is double -strict $::env($name)]} {
    error "$name is not a number: $::env($name)"
  }
  expr {$::env($name) * 1.0}
}

# clock arrivals and hold need of the pin registers, measured apart from the step
proc branch_state {} {
  set total 0.0
  set count 0
  foreach pin [get_pins */CLK] {
    if {[string match SDFH* [get_property [get_property $pin instance] ref_name]]
        && [get_name [get_property $pin clocks]] eq "clk"} {
      set total [expr {$total + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set arrivals [lmap inst [get_cells u_input.pin_data*] {
    get_property [get_pins [get_full_name $inst]/CLK] arrival_min_rise
  }]
  set input 0.0
  foreach inst [get_cells u_input.pin_data*] {
    set input [expr {$input + max(0.0, [hold_margin payload] - [hold_slack [get_pins [get_full_name $inst]/D]])}]
  }
  set payload 0.0
  foreach inst [get_cells u_input.payload*] {
    set payload [expr {$payload + max(0.0, [hold_margin flop] - [hold_slack [get_pins [get_full_name $inst]/D]])}]
  }
  dict create flops $count mean $mean first [tcl::mathfunc::min {*}$arrivals] last [tcl::mathfunc::max {*}$arrivals] \
    offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}] \
    input $input payload $payload need [expr {$input + $payload}]
}

proc report_state {label state} {
  dict with state {
    utl::report [format "%-28s flops of clk at %.1f ps, pin registers at %.1f to %.1f ps (%+.1f ps on average),\
 hold need %.1f ps (input %.1f, pin to payload %.1f)" \
      $label $mean $first $last $offset $need $input $payload]
    if {$label eq "Saved database:"} {
      utl::report "Flops of clk: $flops, of which [llength [get_cells u_input.pin_data*]] pin registers"
    }
  }
}

proc gate_net {} {
  [[$::block findInst u_input.u_pin_gate.u_icg] findITerm CLK] getNet
}

# worst setup slack at SS from pl_valid into the given ends
proc worst_setup {ends} {
  set paths [find_timing_paths -from [get_ports pl_valid] -to $ends -path_delay max -scene slow \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no setup path from pl_valid into [llength $ends] ends"
  }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

if {[string match pin_branch_* $case]} {
  set start [branch_state]
  report_state "Saved database:" $start

  # pin registers made late by buffers in front of the gate
  set late_cell $::env(TRIAL_LATE_CELL)
  set late_buffers {}
  for {set count 0} {$count < $::env(TRIAL_LATE_COUNT)} {incr count} {
    set buffer [insert_buffer -buffer_cell $late_cell -load_pins [get_pins u_input.u_pin_gate.u_icg/CLK] \
      -buffer_name trial_late -net_name trial_late_net]
    lappend late_buffers [get_full_name $buffer]
  }
  utl::report "Trial buffers in front of the gate: $late_buffers ($late_cell)"

  # For the reverted case the input paths are taken out of the count by a framer that holds its
  # data long after the clock, and the pin-to-payload paths get a margin that binds them.
  if {$case eq "pin_branch_reverted"} {
    set input_hold [trial_number TRIAL_REVERT_INPUT_MIN]
    set ::env(HOLD_MARGIN_FLOP) [trial_number TRIAL_REVERT_FLOP_MARGIN]
    set_input_delay {*}[at_mean_arrival clk] -min $input_hold [get_ports {pl_data[*]}]
    utl::report [format "Trial settings: minimum input delay %.1f ps on pl_data, flop margin %.1f ps" \
      $input_hold [hold_margin flop]]
  }
  estimate_parasitics -placement

  set late [branch_state]
  report_state "With the trial buffers:" $late
  set low [trial_number TRIAL_LATE_LOW]
  set high [trial_number TRIAL_LATE_HIGH]
  trial_check [expr {[dict get $late first] - [dict get $late mean] >= $low && [dict get $late last] - [dict get $late mean] <= $high}] \
    [format "pin registers land %.1f to %.1f ps after the mean, within %.0f to %.0f ps" \
      [expr {[dict get $late first] - [dict get $late mean]}] [expr {[dict get $late last] - [dict get $late mean]}] $low $high]

  # every net up the branch, tried in turn, for the one at which the registers land nearest the mean
  set net_before [gate_net]
  set name_before [$net_before getName]
  set clock_input [[$block findInst u_input.u_pin_gate.u_icg] findITerm CLK]
  set branch [list $net_before]
  set net $net_before
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend branch $net
  }
  set nearest ""
  set offsets [dict create]
  foreach net $branch {
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set state [branch_state]
    report_state "Gate on [$net getName]:" $state
    dict set offsets [$net getName] [dict get $state offset]
    if {$nearest eq "" || abs([dict get $state offset]) < abs([dict get $nearest_state offset])} {
      set nearest $net
      set nearest_state $state
    }
  }
  $clock_input disconnect
  $clock_input connect $net_before
  estimate_parasitics -placement
  utl::report [format "Nearest the mean: %s (%+.1f ps)" [$nearest getName] [dict get $nearest_state offset]]

  set driver_before [[driver_of $net_before] getInst]
  set driver_name [$driver_before getName]

  # the step, unchanged
  source $::env(FLOW_DIR)/pin_branch_1_2.tcl

  # nets that the step emptied and removed are gone, so only its pick is named
  utl::report [format "Step's pick: %s, %+.1f ps from the mean, of %d nets up the branch" \
    [[lindex $best 0] getName] [lindex $best 1] [llength $candidates]]
  set after [branch_state]
  report_state "After the step:" $after
  set net_after [gate_net]
  set tried [lindex $best 0]
  utl::report "Gate clock net: $name_before before, [$net_after getName] after, [$tried getName] tried"
  trial_check [expr {$tried ne $net_before}] "the step found a net up the branch nearer the mean than the gate's own"
  set tolerance [trial_number TRIAL_NEAREST_TOLERANCE]
  set tried_offset [dict get $offsets [$tried getName]]
  trial_check [expr {abs($tried_offset) <= abs([dict get $nearest_state offset]) + $tolerance}] \
    [format "the step tried %s (%+.1f ps), and the registers land nearest the mean on %s (%+.1f ps)" \
      [$tried getName] $tried_offset [$nearest getName] [dict get $nearest_state offset]]

  if {$case eq "pin_branch_kept"} {
    trial_check [expr {$net_after eq $tried}] "the gate was moved to the net that the step tried"
    trial_check [expr {[dict get $after need] < [dict get $late need]}] \
      [format "the hold need fell, %.1f to %.1f ps" [dict get $late need] [dict get $after need]]
    trial_check [expr {abs([dict get $after offset]) < abs([dict get $late offset])}] \
      [format "the pin registers came nearer the mean, %+.1f to %+.1f ps" [dict get $late offset] [dict get $after offset]]
    trial_check [expr {$name_before ne [$net_after getName] && [$block findInst $driver_name] eq "NULL"
                 && [$block findNet $name_before] eq "NULL"}] \
      "the buffer $driver_name and its net $name_before, left without loads, are gone from the database"
    foreach name $late_buffers {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
        utl::report "Trial buffer $name stays in the database with $loads loads"
      }
    }
  } else {
    trial_check [expr {$net_after eq $net_before}] "the gate stayed on its own net $name_before"
    trial_check [expr {abs([dict get $after need] - [dict get $late need]) < 0.05}] \
      [format "the hold need is as before the step, %.1f and %.1f ps" [dict get $late need] [dict get $after need]]

    # the move that the step tried, repeated here to see the need that made it revert
    $clock_input disconnect
    $clock_input connect $tried
    estimate_parasitics -placement
    set moved [branch_state]
    report_state "With the move tried:" $moved
    $clock_input disconnect
    $clock_input connect $net_before
    estimate_parasitics -placement
    trial_check [expr {[dict get $moved need] >= [dict get $late need]}] \
      [format "the move would have raised the hold need, %.1f to %.1f ps" [dict get $late need] [dict get $moved need]]
    trial_check [expr {[llength [lmap name $late_buffers { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]] == 0}] \
      "every trial buffer is still in the database"
  }

  write_db $::env(TRIAL_DIR)/$case.odb
  trial_finish
}

if {$case eq "valid_hold"} {
  set margin [trial_number TRIAL_VALID_MARGIN]
  set protected $::env(TRIAL_VALID_PROTECTED)

  set ends [valid_ends]
  set protected_ends [lmap pin $ends { expr {[string match $protected [get_full_name $pin]] ? $pin : [continue]} }]
  set other_ends [lmap pin $ends { expr {[string match $protected [get_full_name $pin]] ? [continue] : $pin} }]
  set short {}
  foreach pin $ends {
    set slack [hold_slack $pin]
    if {$slack < $margin} {
      lappend short [get_full_name $pin] $slack
    }
  }
  utl::report [format "pl_valid reaches %d ends, %d matching %s, %d short of %.1f ps" \
    [llength $ends] [llength $protected_ends] $protected [dict size $short] $margin]
  trial_check [expr {[dict size $short] >= 2}] "at least two ends are short of the margin, so the step has work"

  set setup_before [worst_setup $protected_ends]
  set other_before [worst_setup $other_ends]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # the step, unchanged
  set added [repair_valid_hold $margin]

  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend cells $inst
    }
  }
  trial_check [expr {[llength $cells] == $added && $added > 0}] "the step reports $added cells and [llength $cells] are new"

  # every path from pl_valid into the protected ends
  set protected_cone {}
  foreach cell [get_fanin -to $protected_ends -only_cells] {
    lappend protected_cone [get_full_name $cell]
  }
  set valid_cone {}
  foreach cell [get_fanout -from [get_ports pl_valid] -only_cells] {
    lappend valid_cone [get_full_name $cell]
  }

  utl::report "Cell                     Type                    End                                              Hold before  after"
  foreach inst $cells {
    set name [$inst getName]
    set reached [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] { get_full_name $pin }]
    set end [lindex $reached 0]
    set slack_before [expr {[dict exists $short $end] ? [dict get $short $end] : "n/a"}]
    utl::report [format "%-24s %-23s %-48s %7s %7.1f" $name [[$inst getMaster] getName] [join $reached ,] \
      [expr {[string is double $slack_before] ? [format %.1f $slack_before] : $slack_before}] \
      [hold_slack [get_pins $end]]]
    trial_check [string match hold_valid* $name] "$name carries the step's name"
    trial_check [expr {$name in $valid_cone}] "$name lies in the fanout of pl_valid"
    trial_check [expr {$name ni $protected_cone}] "$name lies on no path into $protected"
    trial_check [expr {[llength $reached] == 1 && [dict exists $short $end]}] "$name feeds one end that was short ($end)"
  }
  foreach {end slack} $short {
    set holders [lmap name [lmap pin [get_fanin -to [get_pins $end] -only_cells] { get_full_name $pin }] {
      expr {[string match hold_valid* $name] ? $name : [continue]}
    }]
    trial_check [expr {[llength $holders] > 0}] "$end has hold delay on its own path ([join $holders ,])"
    trial_check [expr {[hold_slack [get_pins $end]] >= $margin}] \
      [format "%s meets the margin, %.1f to %.1f ps" $end $slack [hold_slack [get_pins $end]]]
  }

  set setup_after [worst_setup $protected_ends]
  set other_after [worst_setup $other_ends]
  set tolerance [trial_number TRIAL_SETUP_TOLERANCE]
  utl::report [format "Worst setup slack at SS from pl_valid: into %s %.1f -> %.1f ps, into the other ends %.1f -> %.1f ps" \
    $protected $setup_before $setup_after $other_before $other_after]
  trial_check [expr {abs($setup_after - $setup_before) <= $tolerance}] \
    [format "setup into %s unchanged within %.1f ps (%+.2f ps)" $protected $tolerance [expr {$setup_after - $setup_before}]]

  write_db $::env(TRIAL_DIR)/$case.odb
  trial_finish
}
