exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(OBJECTS_DIR)/floorplan.tcl

# port budgets follow the tree, so the SDC is read again with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_arrival {name} {
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    error "no single pin $name"
  }
  get_property $pins arrival_max_rise
}

proc flop_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins */CLK] {
    if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]
        || [get_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# register files ahead of the flops
# The tree builder balances the register files with the flops. Each register file then gets a
# buffer of its own, fed from the net up its own branch whose arrival, plus that buffer, lands
# about 60 ps ahead of the flops. That covers the macros' 50 ps hold with few hold buffers.
set early 60.0
set target [expr {[flop_arrival] - $early}]
utl::report [format "Flops of clk: mean clock arrival %.1f ps, register file target %.1f ps" \
  [expr {$target + $early}] $target]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets up the branch, each with its arrival at the next buffer, while the clock keeps its sense
proc branch_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} {
      break
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
    set pin "[[$driver getInst] getName]/[[$input getMTerm] getName]"
    lappend nets [list $net [pin_arrival $pin]]
  }
  return $nets
}

proc pick_branch_net {nets target} {
  set best ""
  foreach candidate $nets {
    if {$best eq "" || abs([lindex $candidate 1] - $target) < abs([lindex $best 1] - $target)} {
      set best $candidate
    }
  }
  return [lindex $best 0]
}

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set regfiles [lmap inst [$block getInsts] {
  expr {[string match fakeregfile_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set buffers {}
foreach inst $regfiles {
  set name [$inst getName]
  set branch [branch_nets [$inst findITerm rclk]]
  set leaf_net [[$inst findITerm rclk] getNet]
  set clock_net [odb::dbNet_create $block ${name}_clk]
  $clock_net setSigType CLOCK
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $clock_net
  }

  # a leaf buffer left without loads is removed
  if {[llength [$leaf_net getITerms]] == 1} {
    set leaf_buffer [[driver_of $leaf_net] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }

  # the buffer stands in the channel beside the clock pins, clear of the halo
  set pin_box [[$inst findITerm rclk] getBBox]
  set halo [ord::microns_to_dbu [expr {$floorplan(halo) + 0.5}]]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$pin_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$pin_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clkbuf]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $clock_net
  [$buffer findITerm A] connect [pick_branch_net $branch [expr {$target - 35.0}]]
  lappend buffers [list $inst $buffer $branch]
}
detailed_placement
estimate_parasitics -placement

# second pick, with each buffer's delay as placed
foreach entry $buffers {
  lassign $entry inst buffer branch
  set delay [expr {[pin_arrival "[$inst getName]/rclk"] - [pin_arrival "[$buffer getName]/A"]}]
  set better [pick_branch_net $branch [expr {$target - $delay}]]
  set input [$buffer findITerm A]
  if {[$input getNet] ne $better} {
    $input disconnect
    $input connect $better
  }
}
estimate_parasitics -placement
foreach entry $buffers {
  lassign $entry inst buffer
  set arrival [pin_arrival "[$inst getName]/rclk"]
  utl::report [format "%s clock at %.1f ps, %.1f ps ahead of the flops" [$inst getName] $arrival \
    [expr {$target + $early - $arrival}]]
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

# payload pin registers at the mean arrival
source $::env(FLOW_DIR)/hold_1_2.tcl
set ::hold_parasitics {-placement}
source $::env(FLOW_DIR)/pin_branch_1_2.tcl

estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_pre_hold.odb

# chains again, by clock leaf
# The hook runs inside a procedure, and the restitch keeps its tables at the global level.
uplevel #0 [list source $::env(FLOW_DIR)/scan_restitch_1_2.tcl]

# setup, then hold
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
report_hold_cells "Before hold repair"
repair_hold_1_2
report_hold_cells "After hold repair"
detailed_placement
check_placement -verbose

set timing $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_clock_skew -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing
