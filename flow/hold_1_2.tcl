# hold repair of release 1.2, apart from setup repair

# The platform's pattern for xp cells also bars these delay cells. They are freed for the hold
# call alone, in RVT and LVT, so that setup repair and design repair never use them.
set ::hold_delay_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc hold_margin {class} {
  expr {$::env(HOLD_MARGIN_[string toupper $class]) * 1.0}
}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# ends that pl_valid reaches, and every net of its cone up to them
proc valid_ends {} {
  get_fanout -from [get_ports pl_valid] -endpoints_only
}

proc valid_nets {} {
  set nets {}
  foreach pin [get_fanout -from [get_ports pl_valid]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  lsort -unique $nets
}

# Hold delay for the ends that pl_valid reaches goes in front of each end's own pin, after the
# fanout splits, so that the path through the row counter into the sequencer's decode carries
# none of it.
proc repair_valid_hold {margin} {
  set added 0
  set ends [valid_ends]
  set worst [tcl::mathfunc::min {*}[lmap pin $ends { hold_slack $pin }]]
  utl::report [format "pl_valid reaches %d ends, worst hold slack %.1f ps against a margin of %.1f ps" \
    [llength $ends] $worst $margin]
  foreach pin $ends {
    set name [get_full_name $pin]
    # delay in front of a sequencer end would sit on the path into its decode
    if {[string match u_sequencer.* $name] && [hold_slack $pin] < $margin} {
      error [format "%s is %.1f ps short of its hold margin, and only delay on the path from pl_valid could mend it" \
        $name [expr {$margin - [hold_slack $pin]}]]
    }
    for {set round 0} {$round < 4} {incr round} {
      set need [expr {$margin - [hold_slack $pin]}]
      if {$need <= 0} {
        break
      }
      set cell [expr {$need > 20 ? "HB4xp67_ASAP7_75t_R" : "HB3xp67_ASAP7_75t_R"}]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_valid -net_name hold_valid_net
      estimate_parasitics {*}$::hold_parasitics
      incr added
      utl::report [format "Hold delay %s before %s, %.1f ps short" $cell $name $need]
    }
  }
  return $added
}

proc repair_hold_1_2 {} {
  set base [expr {max([hold_margin flop], [hold_margin scan])}]
  utl::report [format "Hold margins: flops and scan %.1f, register files %.1f, payload inputs %.1f, AHB-Lite inputs %.1f ps" \
    $base [hold_margin regfile] [hold_margin payload] [hold_margin ahb]]

  # valid branches first, then kept out of the general repair
  repair_valid_hold [hold_margin payload]
  set kept [valid_nets]
  set_dont_touch [get_nets $kept]

  # Input classes take their own margin as a shifted minimum input delay, and the register files'
  # pins as their own hold uncertainty, for this call only.
  set core [at_mean_arrival clk]
  set fabric [at_mean_arrival hclk]
  set payload_ports [get_ports {pl_data[*]}]
  set ahb_ports [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
  set_input_delay {*}$core -min [expr {$base - [hold_margin payload]}] $payload_ports
  set_input_delay {*}$fabric -min [expr {$base - [hold_margin ahb]}] $ahb_ports
  set regfile_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*" *] -filter "name =~ *clk"]
  set_clock_uncertainty -hold [expr {max(0.0, 8.0 + [hold_margin regfile] - $base)}] $regfile_pins

  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $base -hold_missed_only -verbose
  set_dont_use $::hold_delay_cells

  # constraints back as written
  set_input_delay {*}$core -min 0 $payload_ports
  set_input_delay {*}$fabric -min 0 $ahb_ports
  unset_clock_uncertainty -hold $regfile_pins
  unset_dont_touch [get_nets $kept]
}

# hold cells by type, for the stage's log
proc report_hold_cells {label} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold} [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total 0
  dict for {cell count} $counts {
    utl::report [format "%s: %5d %s" $label $count $cell]
    incr total $count
  }
  utl::report [format "%s: %5d hold cells" $label $total]
}
