set_thread_count $::env(HANDSHAKE_THREADS)
set out_dir $::env(HANDSHAKE_DIR)
set name $::env(HANDSHAKE_NAME)
set prefix eco_hs_

# libraries of the flow's two corners
define_corners slow fast
foreach library $::env(HANDSHAKE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(HANDSHAKE_FAST_LIBS) {
  read_liberty -corner fast $library
}

read_db $::env(HANDSHAKE_BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# constraints as the flow times the routed design, with scan_en free
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(BLOCK_SDC)

# parasitics of the routed start
if {[info exists ::env(HANDSHAKE_SPEF)] && $::env(HANDSHAKE_SPEF) ne ""} {
  set start_spef $::env(HANDSHAKE_SPEF)
} else {
  set start_spef $out_dir/start.spef
  extract_parasitics -ext_model_file $::env(HANDSHAKE_RC_RULES)
  write_spef $start_spef
}
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef

proc timing_summary {} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $lines
}

set timing_before [timing_summary]
foreach line $timing_before {
  utl::report "Before: $line"
}

# start state
proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}

array set start_master {}
array set start_place {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set start_master([$inst getName]) [$master getName]
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  if {![is_physical $master] && ![$master isBlock]} {
    incr placed_cells
  }
}
utl::report "Start: $placed_cells placed cells"

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# edit script
set new_insts {}
set new_registers {}
set removed_registers {}
set touched_nets {}
set sweep_nets {}
set endpoints {}

proc fail {message} {
  error "ECO: $message"
}

# the database keeps the brackets of instance names escaped
proc plain {inst_name} {
  string map {\\ {}} $inst_name
}

proc find_inst {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  return $inst
}

proc port_buffer_output {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind object pin
  switch -- $kind {
    net {
      set net [$block findNet $object]
    }
    register {
      set net [[[find_inst $object] findITerm QN] getNet]
    }
    port {
      set port [$block findBTerm $object]
      if {$port eq "NULL"} {
        fail "no port $object"
      }
      set net [port_buffer_output [$port getNet]]
    }
    gate {
      set net [[[find_inst $object] findITerm GCLK] getNet]
    }
    macro {
      set net [[[find_inst $object] findITerm $pin] getNet]
    }
    constant {
      set net [$block findNet ${::prefix}tie_$object]
    }
    default {
      fail "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    fail "reference $reference has no net"
  }
  return $net
}

proc create_inst {master_name inst_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $inst_name]
  if {$inst eq "NULL"} {
    fail "cannot create $inst_name"
  }
  lappend ::new_insts $inst
  return $inst
}

proc eco_add_register {inst_name master_name clock} {
  set inst [create_inst $master_name [string map {[ \\[ ] \\]} $inst_name]]
  set net [odb::dbNet_create [ord::get_db_block] $::prefix[llength $::new_registers]_qn]
  [$inst findITerm QN] connect $net
  lappend ::touched_nets $net
  lappend ::new_registers [list $inst $clock]
  lappend ::endpoints [$inst findITerm D] [$inst findITerm SI]
}

proc eco_constant {value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [create_inst $master ${::prefix}tie_${value}_cell]
  set net [odb::dbNet_create [ord::get_db_block] ${::prefix}tie_$value]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::touched_nets $net
}

proc eco_net {net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  if {$net eq "NULL"} {
    fail "cannot create net $net_name"
  }
  lappend ::touched_nets $net
  lappend ::sweep_nets $net
}

proc eco_cell {inst_name master_name connections} {
  set inst [create_inst $master_name $inst_name]
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    set net [reference_net $reference]
    $iterm connect $net
    lappend ::touched_nets $net
  }
}

proc eco_reconnect {target pin reference} {
  lassign $target kind object
  switch -- $kind {
    register - gate - macro {
      set inst [find_inst $object]
      set iterm [$inst findITerm $pin]
      # a replaced register takes its data through the scan multiplexer
      if {$pin eq "D" && [dict exists $::data_inputs [plain [$inst getName]]]} {
        set iterm [dict get $::data_inputs [plain [$inst getName]]]
      }
    }
    output {
      set port [[ord::get_db_block] findBTerm $object]
      set iterm ""
      foreach candidate [[$port getNet] getITerms] {
        if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
          set iterm [[$candidate getInst] findITerm A]
        }
      }
      if {$iterm eq ""} {
        fail "output $object has no port buffer"
      }
    }
    default {
      fail "unknown target $target"
    }
  }
  if {$iterm eq "NULL"} {
    fail "$target has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched_nets $old
    lappend ::sweep_nets $old
  }
  set net [reference_net $reference]
  $iterm connect $net
  lappend ::touched_nets $net
  lappend ::endpoints $iterm
}

proc eco_remove_register {inst_name} {
  lappend ::removed_registers [find_inst $inst_name]
}

# registers that gain an asynchronous set and clear
# The kit's flop with them has no scan input, so a multiplexer at its data input takes the chain
# on the old flop's scan enable. The new flop keeps the old one's name, nets and place, and both
# asynchronous inputs start on a tie cell of its own.
set retyped {}
set scan_inputs {}
set data_inputs {}
set pinned {}

proc eco_retype_register {inst_name master_name} {
  set old [find_inst $inst_name]
  set name [$old getName]
  foreach pin {D SI SE CLK QN} {
    set net($pin) [[$old findITerm $pin] getNet]
    if {$net($pin) eq "NULL"} {
      fail "$inst_name has no net on $pin"
    }
  }
  set box [$old getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend ::retyped [list $name [[$old getMaster] getName] $master_name]
  odb::dbInst_destroy $old

  set index [llength $::retyped]
  set flop [create_inst $master_name $name]
  set mux [create_inst AO22x1_ASAP7_75t_R ${::prefix}scan_mux_$index]
  set inverter [create_inst INVx1_ASAP7_75t_R ${::prefix}scan_inv_$index]
  set tie [create_inst TIEHIx1_ASAP7_75t_R ${::prefix}async_tie_$index]
  set block [ord::get_db_block]
  set data [odb::dbNet_create $block ${::prefix}scan_mux_${index}_y]
  set select_low [odb::dbNet_create $block ${::prefix}scan_inv_${index}_y]
  set tie_net [odb::dbNet_create $block ${::prefix}async_tie_${index}_h]

  [$flop findITerm CLK] connect $net(CLK)
  [$flop findITerm QN] connect $net(QN)
  [$flop findITerm D] connect $data
  [$flop findITerm SETN] connect $tie_net
  [$flop findITerm RESETN] connect $tie_net
  [$tie findITerm H] connect $tie_net
  [$inverter findITerm A] connect $net(SE)
  [$inverter findITerm Y] connect $select_low
  [$mux findITerm A1] connect $net(SE)
  [$mux findITerm A2] connect $net(SI)
  [$mux findITerm B1] connect $select_low
  [$mux findITerm B2] connect $net(D)
  [$mux findITerm Y] connect $data

  lappend ::touched_nets $net(D) $net(SI) $net(SE) $net(CLK) $net(QN) $data $select_low $tie_net
  lappend ::endpoints [$flop findITerm D] [$flop findITerm SETN] [$flop findITerm RESETN]
  dict set ::scan_inputs [plain $name] [$mux findITerm A2]
  dict set ::data_inputs [plain $name] [$mux findITerm B2]
  foreach inst [list $flop $mux $inverter $tie] {
    dict set ::pinned $inst [list $x $y]
  }
}

# the pin that takes a chain member's scan input
proc scan_input {inst} {
  set inst_name [plain [$inst getName]]
  if {[dict exists $::scan_inputs $inst_name]} {
    return [dict get $::scan_inputs $inst_name]
  }
  return [$inst findITerm SI]
}

source $::env(HANDSHAKE_EDITS)
utl::report "Edit script: [llength $new_insts] cells and [llength $new_registers] registers added, \
[llength $removed_registers] registers to remove, [llength $retyped] replaced"

# scan chains of the start
set chains {}
set chain_clock {}
set chain_file [open $::env(HANDSHAKE_CHAINS_IN)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position inst_name clock
  dict lappend chains $chain $inst_name
  dict set chain_clock $chain $clock
}
close $chain_file

proc chain_of {inst_name} {
  dict for {chain members} $::chains {
    set position [lsearch -exact $members $inst_name]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
  fail "$inst_name is on no scan chain"
}

# the pin that takes the chain after a position: the next flop's SI or the scan output's buffer
proc chain_sink {chain position} {
  set members [dict get $::chains $chain]
  if {$position < [llength $members]} {
    return [scan_input [find_inst [lindex $members $position]]]
  }
  set port_net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  fail "scan_out\[$chain\] has no port buffer"
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched_nets $old
    lappend ::sweep_nets $old
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# removed registers leave the chain, which closes over them
set holes {}
set removed_cells {}
foreach inst $removed_registers {
  set inst_name [plain [$inst getName]]
  lassign [chain_of $inst_name] chain position
  set scan_in [[$inst findITerm SI] getNet]
  dict set chains $chain [lreplace [dict get $chains $chain] $position $position]
  set sink [chain_sink $chain $position]
  reconnect $sink $scan_in
  lappend endpoints $sink
  dict lappend holes $chain $position
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend touched_nets [$iterm getNet]
      lappend sweep_nets [$iterm getNet]
    }
  }
  lappend removed_cells [list $inst_name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# sweep of cells left without loads
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [is_physical $master] || [regexp {^(SDF|DFF|ICG)} $cell]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [has_loads [$iterm getNet]]} {
        return 0
      }
    }
  }
  return 1
}

set swept 0
while {[llength $sweep_nets] > 0} {
  set net [lindex $sweep_nets end]
  set sweep_nets [lrange $sweep_nets 0 end-1]
  if {[catch {$net getName}] || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![sweepable $inst]} {
      # an unread output of a cell whose other output is read
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        $iterm disconnect
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sweep_nets [$input getNet]
        lappend touched_nets [$input getNet]
      }
    }
    if {[lsearch -exact $new_insts $inst] >= 0} {
      set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
    } else {
      lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::report "Swept $swept cells without loads; [llength $removed_cells] cells of the start removed"

# a copied gate with a wide fanout, such as the one that drives the joint reset's set and clear
# pins, takes the strongest drive of its kind, since the ECO repairs no slew
set upsized {}
foreach inst $new_insts {
  set master [$inst getMaster]
  if {![regexp {^(.*)x(\d+)(_ASAP7_75t_.*)$} [$master getName] -> kind drive flavour]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] <= 9} {
      continue
    }
    foreach stronger {6 4 3 2} {
      set candidate [$db findMaster ${kind}x${stronger}$flavour]
      if {$candidate ne "NULL" && $stronger > $drive} {
        $inst swapMaster $candidate
        lappend upsized "[$inst getName] [$master getName] -> [$candidate getName]"
        break
      }
    }
  }
}
utl::report "Upsized [llength $upsized] copied gates: $upsized"

# placement beside the fan-in
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

array set is_new {}
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}

set anchors {}
set neighbours {}
foreach inst $new_insts {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[info exists is_new([$other_inst getName])]} {
        lappend others $other_inst
      } elseif {[llength $pins] <= 12 || [$other isOutputSignal]} {
        lappend points [inst_center $other_inst]
      }
    }
  }
  dict set anchors $inst $points
  dict set neighbours $inst $others
}

set all_points [concat {*}[dict values $anchors]]
if {[llength $all_points] == 0} {
  fail "new cells have no placed neighbour"
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set centre [mean $all_points]
set target {}
foreach inst $new_insts {
  set points [dict get $anchors $inst]
  dict set target $inst [expr {[llength $points] ? [mean $points] : $centre}]
  if {[dict exists $pinned $inst]} {
    dict set target $inst [dict get $pinned $inst]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $pinned $inst]} {
      continue
    }
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      lappend points [dict get $target $other]
    }
    if {[llength $points]} {
      dict set target $inst [mean $points]
    }
  }
}

# fillers give way only in the window that the new cells can reach
set margin [ord::microns_to_dbu $::env(HANDSHAKE_WINDOW_UM)]
set window_points [dict values $target]
foreach iterm $endpoints {
  if {![info exists is_new([[$iterm getInst] getName])]} {
    lappend window_points [inst_center [$iterm getInst]]
  }
}
set xs [lmap point $window_points {lindex $point 0}]
set ys [lmap point $window_points {lindex $point 1}]
set window [odb::Rect]
$window init [expr {int([tcl::mathfunc::min {*}$xs]) - $margin}] [expr {int([tcl::mathfunc::min {*}$ys]) - $margin}] \
  [expr {int([tcl::mathfunc::max {*}$xs]) + $margin}] [expr {int([tcl::mathfunc::max {*}$ys]) + $margin}]
utl::report [format "Placement window %.1f %.1f %.1f %.1f um" [ord::dbu_to_microns [$window xMin]] \
  [ord::dbu_to_microns [$window yMin]] [ord::dbu_to_microns [$window xMax]] [ord::dbu_to_microns [$window yMax]]]

set removed_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || ![$window overlaps [[$inst getBBox] getBox]]} {
    continue
  }
  lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
utl::report "Removed [llength $removed_fillers] fillers in the window"

proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::is_new([$inst getName])]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

foreach inst $new_insts {
  lassign [dict get $target $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
legalize
set displacement 0
foreach inst $new_insts {
  lassign [dict get $target $inst] x y
  lassign [inst_center $inst] cx cy
  set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
}
utl::report [format "Placed %d new cells, at most %.1f um from their targets" [llength $new_insts] \
  [ord::dbu_to_microns [expr {int($displacement)}]]]

# clock of each new flop: the leaf net of the nearest flop with the same source
array set source_of {}
proc clock_source {net} {
  set start [$net getName]
  if {[info exists ::source_of($start)]} {
    return $::source_of($start)
  }
  set result ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set result [list clock [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set result [list gate [$driver getName]]
      break
    }
    if {![string match BUF* $cell]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set ::source_of($start) $result
  return $result
}

proc distance {first second} {
  lassign [inst_center $first] x1 y1
  lassign [inst_center $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# spare flops are on no chain and no clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists is_new([$inst getName])]
      && ![string match spare_c* [$inst getName]]} {
    lappend scan_flops $inst
  }
}

proc nearest_flop {inst {clock ""}} {
  set best ""
  set best_distance 0
  foreach flop $::scan_flops {
    if {$clock ne "" && [clock_source [[$flop findITerm CLK] getNet]] ne $clock} {
      continue
    }
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    fail "no flop clocked from $clock"
  }
  return $best
}

# the clock port behind a source, through clock gates
proc clock_port {source} {
  while {[lindex $source 0] eq "gate"} {
    set source [clock_source [[[find_inst [lindex $source 1]] findITerm CLK] getNet]]
  }
  if {[lindex $source 0] ne "clock"} {
    fail "clock source $source reaches no port"
  }
  return [lindex $source 1]
}

set clock_nets {}
foreach entry $new_registers {
  lassign $entry inst clock
  set leaf [nearest_flop $inst $clock]
  [$inst findITerm CLK] connect [[$leaf findITerm CLK] getNet]
  [$inst findITerm SE] connect [[[nearest_flop $inst] findITerm SE] getNet]
  lappend touched_nets [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]
  lappend clock_nets [list [plain [$inst getName]] [[[$inst findITerm CLK] getNet] getName] [plain [$leaf getName]]]
  utl::report "[$inst getName] clocked from [[[$inst findITerm CLK] getNet] getName]"
}

# new flops join a chain of their clock
# The fabric flops take the place of the removed ones on the fabric chain, and the core flops
# follow the nearest core flop. A chain never ends on a synchronizer's first stage.
set first_stage {(^|[./])stage1([$_]|$)}
set groups {}
foreach entry $new_registers {
  lassign $entry inst clock
  dict lappend groups [clock_port $clock] $inst
}

proc stitch {chain position group} {
  set members [dict get $::chains $chain]
  set sink [chain_sink $chain $position]
  set link [$sink getNet]
  if {$position == [llength $members]} {
    set last [lindex $group end]
    if {[regexp $::first_stage [$last getName]]} {
      foreach candidate [lreverse $group] {
        if {![regexp $::first_stage [$candidate getName]]} {
          set group [concat [lsearch -all -inline -not -exact $group $candidate] [list $candidate]]
          break
        }
      }
      if {[regexp $::first_stage [[lindex $group end] getName]]} {
        fail "chain $chain would end on a synchronizer's first stage"
      }
    }
  }
  foreach inst $group {
    [$inst findITerm SI] connect $link
    lappend ::touched_nets $link
    set link [[$inst findITerm QN] getNet]
  }
  reconnect $sink $link
  lappend ::endpoints $sink
  dict set ::chains $chain [linsert $members $position {*}[lmap inst $group {plain [$inst getName]}]]
}

# the group in order from a start point, each flop followed by the nearest one left
proc path_order {start group} {
  set order {}
  set here $start
  while {[llength $group] > 0} {
    set best [lindex $group 0]
    foreach inst $group {
      if {[distance $here $inst] < [distance $here $best]} {
        set best $inst
      }
    }
    lappend order $best
    set group [lsearch -all -inline -not -exact $group $best]
    set here $best
  }
  return $order
}

dict for {clock group} $groups {
  set chain ""
  if {$clock eq "hclk"} {
    dict for {candidate clock_name} $chain_clock {
      if {$clock_name eq "hclk"} {
        set chain $candidate
      }
    }
    if {$chain eq ""} {
      fail "no chain of hclk"
    }
    if {[dict exists $holes $chain]} {
      set position [lindex [lsort -integer [dict get $holes $chain]] 0]
    } else {
      set near [nearest_flop [lindex $group 0] [list clock hclk]]
      set position [expr {[lindex [chain_of [plain [$near getName]]] 1] + 1}]
    }
  } else {
    set centre_inst [lindex $group 0]
    set near [nearest_flop $centre_inst [list clock $clock]]
    lassign [chain_of [plain [$near getName]]] chain position
    if {[dict get $chain_clock $chain] ne $clock} {
      fail "nearest $clock flop [$near getName] is on chain $chain of [dict get $chain_clock $chain]"
    }
    incr position
  }
  set members [dict get $chains $chain]
  if {$position > 0} {
    set start [find_inst [lindex $members [expr {$position - 1}]]]
  } else {
    set start [lindex $group 0]
  }
  stitch $chain $position [path_order $start $group]
  utl::report "Chain $chain takes [llength $group] $clock flops at position $position"
}

# every chain, traced through the netlist from its scan input to its scan output
# Repair put inverters and hold cells on some scan paths, so the trace passes both. A chain's
# polarity is left to the scan shift check.
proc trace_back {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] || [dict exists $::scan_inputs [plain [$inst getName]]]} {
      return [plain [$inst getName]]
    }
    if {![regexp {^(INV|BUF|HB)} $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

dict for {chain members} $chains {
  set previous scan_in\[$chain\]
  foreach inst_name $members {
    set inst [find_inst $inst_name]
    if {[trace_back [[scan_input $inst] getNet]] ne $previous} {
      fail "chain $chain: $inst_name is not fed from $previous"
    }
    set previous $inst_name
  }
  if {[trace_back [[chain_sink $chain [llength $members]] getNet]] ne $previous} {
    fail "chain $chain: scan_out is not fed from $previous"
  }
  if {[regexp $first_stage [lindex $members end]]} {
    fail "chain $chain ends on [lindex $members end]"
  }
}

set chain_out [open $out_dir/scan_chains.tsv w]
puts $chain_out "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach inst_name [dict get $chains $chain] {
    puts $chain_out "$chain\t$position\t$inst_name\t[dict get $chain_clock $chain]"
    incr position
  }
}
close $chain_out

# hold at the touched ends, with the flow's margin
proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc hold_slack {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# ends that the new logic reaches, through logic up to flops, gates, macros and ports
set ends {}
foreach iterm $endpoints {
  if {![catch {$iterm getInst}]} {
    dict set ends $iterm 1
  }
}
set frontier {}
foreach inst $new_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    lappend frontier $inst
  }
}
set seen {}
while {[llength $frontier] > 0} {
  set inst [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set cell [[$load_inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $cell] || [[$load_inst getMaster] isBlock]} {
        dict set ends $load 1
      } elseif {[string match BUF* $cell] && [llength [[[$load_inst findITerm Y] getNet] getBTerms]] > 0} {
        dict set ends $load 1
      } elseif {![dict exists $seen $load_inst]} {
        dict set seen $load_inst 1
        lappend frontier $load_inst
      }
    }
  }
}
utl::report "[dict size $ends] ends reached by the edit"

set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cell $::env(HANDSHAKE_HOLD_CELL)
set hold_buffers {}
set hold_ends {}
foreach iterm [dict keys $ends] {
  set slack [hold_slack $iterm]
  set pin_name [pin_name $iterm]
  if {$slack >= $hold_margin} {
    continue
  }
  set before $slack
  for {set count 0} {$count < 8 && $slack < $hold_margin} {incr count} {
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] \
      -buffer_name ${prefix}hold -net_name ${prefix}hold_net]
    set inst [$block findInst [get_name $buffer]]
    lappend new_insts $inst
    set is_new([$inst getName]) 1
    lappend hold_buffers [list [$inst getName] $pin_name]
    lassign [inst_center [$iterm getInst]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && ![$pin isSpecial]} {
        lappend touched_nets [$pin getNet]
      }
    }
    set slack [hold_slack $iterm]
  }
  lappend hold_ends [format "%s %.1f -> %.1f ps, %d buffers" $pin_name $before $slack $count]
  if {$slack < 0} {
    fail "hold at $pin_name stays at $slack ps"
  }
}
if {[llength $hold_buffers] > 0} {
  legalize
}
utl::report "Hold: [llength $hold_buffers] buffers at [llength $hold_ends] ends"

# setup at the touched ends
set setup_ends {}
foreach iterm [dict keys $ends] {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < 0} {
    lappend setup_ends [format "%s %.1f ps" [get_full_name $pin] $slack]
  }
}
if {[llength $setup_ends] > 0} {
  fail "setup missed at [join $setup_ends {, }]"
}

# wires of every net whose pins changed
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName} net_name]} {
    continue
  }
  dict set rerouted $net_name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "Destroyed the wires of [dict size $rerouted] nets"

global_route -end_incremental

proc route {} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::out_dir/route_drc.rpt
}

# A pin without access point (DRT-1231) can stop the route on nets that the edit did not touch.
# Their wires go too, and the route runs once more.
if {[catch route message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  utl::warn ECO 2 "Route stopped with DRT-1231: $message"
  set named [regexp -all -inline {net ([^\s,;:]+)} $message]
  if {[llength $named] == 0} {
    fail "DRT-1231 names no net: $message"
  }
  foreach {match net_name} $named {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted $net_name 1
    }
  }
  route
}

# fill: the removed fillers come back where they are still free, and the rest is filled anew
set restored 0
set blocking {}
foreach inst $new_insts {
  lappend blocking [$inst getBBox]
}
foreach entry $removed_fillers {
  lassign $entry filler_name master_name x y orient status
  set master [$db findMaster $master_name]
  set box [odb::Rect]
  $box init $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
  set free 1
  foreach other $blocking {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
        && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      set free 0
      break
    }
  }
  if {!$free} {
    continue
  }
  set inst [odb::dbInst_create $block $master $filler_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix ${prefix}FILL_ $::env(FILL_CELLS)
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}FILL_* [$inst getName]]} {
    incr new_fillers
  }
}
# a start read from DEF has no supply rules, so they are given again as the floorplan gives them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
utl::report "Fill: $restored of [llength $removed_fillers] fillers restored, $new_fillers new"

check_placement -verbose

# parasitics and timing of the result
extract_parasitics -ext_model_file $::env(HANDSHAKE_RC_RULES)
write_spef $out_dir/$name.spef
read_spef -corner slow $out_dir/$name.spef
read_spef -corner fast $out_dir/$name.spef
set timing_after [timing_summary]
foreach line $timing_after {
  utl::report "After: $line"
}

# changes against the start
set added {}
set moved {}
set resized {}
set macros_moved {}
array set end_names {}
array set replaced {}
foreach entry $retyped {
  set replaced([lindex $entry 0]) 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set inst_name [$inst getName]
  set end_names($inst_name) 1
  set plain_name [plain $inst_name]
  if {![info exists start_master($inst_name)]} {
    lappend added [list $plain_name [$master getName]]
    continue
  }
  if {[info exists replaced($inst_name)]} {
    continue
  }
  if {$start_master($inst_name) ne [$master getName]} {
    lappend resized [list $plain_name $start_master($inst_name) [$master getName]]
  }
  if {$start_place($inst_name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $plain_name
    if {[$master isBlock]} {
      lappend macros_moved $plain_name
    }
  }
}
set removed {}
foreach inst_name [array names start_master] {
  if {![info exists end_names($inst_name)]} {
    lappend removed [list [plain $inst_name] $start_master($inst_name)]
  }
}

set changed [expr {[llength $added] + [llength $moved] + [llength $resized]}]
set share [expr {100.0 * $changed / $placed_cells}]
set report [open $out_dir/changes.txt w]
puts $report "Start [file tail $::env(HANDSHAKE_BASE_ODB)], $placed_cells placed cells"
puts $report [format "Cells added %d, moved %d, resized %d: %d, %.2f%% of the placed cells" \
  [llength $added] [llength $moved] [llength $resized] $changed $share]
puts $report "Cells removed [llength $removed]"
puts $report "Registers replaced [llength $retyped]"
puts $report "Macros moved [llength $macros_moved]"
puts $report "Nets rerouted [dict size $rerouted]"
puts $report "Hold buffers [llength $hold_buffers]"
puts $report ""
puts $report "Timing, flow corners (slow SS, fast FF), scan_en free, extracted parasitics"
foreach before $timing_before after $timing_after {
  puts $report "  before: $before"
  puts $report "  after:  $after"
}
puts $report ""
puts $report "Added cells"
foreach entry [lsort -index 0 $added] {
  puts $report "  [join $entry {  }]"
}
puts $report "Replaced registers"
foreach entry [lsort -index 0 $retyped] {
  puts $report "  [plain [lindex $entry 0]]  [lindex $entry 1] -> [lindex $entry 2]"
}
puts $report "Removed cells"
foreach entry [lsort -index 0 $removed] {
  puts $report "  [join $entry {  }]"
}
puts $report "Resized cells"
foreach entry [lsort -index 0 $resized] {
  puts $report "  [join $entry {  }]"
}
puts $report "Moved cells"
foreach inst_name [lsort $moved] {
  puts $report "  $inst_name"
}
puts $report "Macros moved"
foreach inst_name [lsort $macros_moved] {
  puts $report "  $inst_name"
}
puts $report "Clock leaves of new flops"
foreach entry $clock_nets {
  puts $report "  [join $entry {  }]"
}
puts $report "Hold buffers"
foreach entry $hold_buffers {
  puts $report "  [join $entry {  }]"
}
puts $report "Hold ends repaired"
foreach entry $hold_ends {
  puts $report "  $entry"
}
puts $report "Nets rerouted"
foreach net_name [lsort [dict keys $rerouted]] {
  puts $report "  $net_name"
}
close $report

if {[llength $macros_moved] > 0} {
  fail "macros moved: $macros_moved"
}
if {[llength $moved] > 0} {
  fail "cells of the start moved: [lrange $moved 0 9]"
}

# outputs
write_db $out_dir/$name.odb
write_def $out_dir/$name.def

# the netlist leaves out fill and taps, as the base's does
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$name.v
utl::report "Wrote $out_dir/$name.odb, .def and .v"
