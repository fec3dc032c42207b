set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# gap between two boxes {x0 y0 x1 y1}, a point being a box of no size
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, $ax0 - $bx1, $bx0 - $ax1) + max(0, $ay0 - $by1, $by0 - $ay1)}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the flop output that a scan input takes, through repeaters, or "" at the chain's scan input net
proc chain_source {net stop} {
  while {$net ne $stop} {
    if {$net eq "NULL"} {
      error "an unconnected scan input"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $driver
    }
    if {![is_repeater $inst]} {
      error "[$net getName] on a chain is driven by [$inst getName]"
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

# flops of a chain traced back from its scan output, and the stitched wire in dbu
proc trace_chain {chain} {
  set names {}
  set wire 0
  set point $::scan_out_point($chain)
  set source [chain_source [$::scan_out_input($chain) getNet] $::scan_in_net($chain)]
  while {$source ne ""} {
    set inst [$source getInst]
    set wire [expr {$wire + [distance $point [center $source]]}]
    set names [linsert $names 0 [$inst getName]]
    if {[llength $names] > [llength $::flops]} {
      error "chain $chain loops"
    }
    set scan_input [$inst findITerm SI]
    set point [center $scan_input]
    set source [chain_source [$scan_input getNet] $::scan_in_net($chain)]
  }
  set wire [expr {$wire + [distance $point $::scan_in_point($chain)]}]
  list $names $wire
}

# links into a flop clocked later than the one before it
proc later_links {names} {
  set count 0
  foreach previous [lrange $names 0 end-1] name [lrange $names 1 end] {
    if {$::clock_arrival($name) > $::clock_arrival($previous) + $::later} {
      incr count
    }
  }
  return $count
}

# scan ports
set chain_count 12
set core_chains 11
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  set scan_in_net($chain) $net
  set driver [driver_of $net]
  set scan_in_point($chain) [center [expr {$driver eq "" ? $port : $driver}]]

  set driver [driver_of [[$block findBTerm scan_out\[$chain\]] getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set scan_out_input($chain) [input_of [$driver getInst]]
  set scan_out_point($chain) [center $scan_out_input($chain)]
}

# scan flops, their leaf nets and clock arrivals at the fast corner
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
foreach name $flops {
  set inst [$block findInst $name]
  set pin [get_pins $name/CLK]
  set flop_clock($name) [get_name [get_property $pin clocks]]
  if {$flop_clock($name) ni {clk hclk}} {
    error "$name is clocked by '$flop_clock($name)'"
  }
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):} $text -> clock_arrival($name)]} {
    error "no fast arrival read at $name/CLK: $text"
  }
  set flop_leaf($name) [[[$inst findITerm CLK] getNet] getName]
  set flop_position($name) [center $inst]
}

# A leaf counts as later than another only beyond 1 ps, about the spread of arrivals within one
# leaf, so that the ordering spends no wire on differences the tree itself does not hold.
set later 1.0

# chains as stitched before
set wire_before 0
set later_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] names wire
  set length_before($chain) [llength $names]
  set wire_before_of($chain) $wire
  set later_before_of($chain) [later_links $names]
  set wire_before [expr {$wire_before + $wire}]
  incr later_before $later_before_of($chain)
}

# chain membership
# Leaves are taken in rows from the south, as the chains were stitched at placement, so each
# chain keeps the band that its scan port buffers were placed for. A leaf at a band's edge is
# split by height.
foreach name $flops {
  set leaf $flop_leaf($name)
  if {![info exists leaf_flops($leaf)]} {
    lappend clock_leaves($flop_clock($name)) $leaf
  }
  lappend leaf_flops($leaf) $name
}
set rows {}
foreach leaf $clock_leaves(clk) {
  set xs [lmap name $leaf_flops($leaf) {lindex $flop_position($name) 0}]
  set ys [lmap name $leaf_flops($leaf) {lindex $flop_position($name) 1}]
  set count [llength $xs]
  lappend rows [list $leaf [expr {[tcl::mathop::+ {*}$xs] / double($count)}] \
    [expr {[tcl::mathop::+ {*}$ys] / double($count)}]]
}
set rows [lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 $rows]]]

set core_flops 0
foreach leaf $clock_leaves(clk) {
  incr core_flops [llength $leaf_flops($leaf)]
}
set chain 0
set room [expr {$core_flops / $core_chains}]
foreach row $rows {
  set names [lmap name $leaf_flops([lindex $row 0]) {list $name {*}$flop_position($name)}]
  set names [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 0 $names]]]
  set names [lmap entry $names {lindex $entry 0}]
  while {[llength $names]} {
    set taken [lrange $names 0 [expr {$room - 1}]]
    lappend chain_members($chain) $taken
    set names [lrange $names $room end]
    incr room -[llength $taken]
    if {$room == 0 && $chain < $core_chains - 1} {
      incr chain
      set room [expr {($chain + 1) * $core_flops / $core_chains - $chain * $core_flops / $core_chains}]
    }
  }
}
set chain_members($core_chains) [lmap leaf $clock_leaves(hclk) {set leaf_flops($leaf)}]

# wire between the boxes of an order of groups, plus the span of each group later than the one before
proc order_cost {order} {
  global group_box group_span group_arrival group_can_end start_box end_box later
  set first [lindex $order 0]
  set cost [box_gap $start_box $group_box($first)]
  set previous $first
  foreach group [lrange $order 1 end] {
    set cost [expr {$cost + [box_gap $group_box($previous) $group_box($group)]}]
    if {$group_arrival($group) > $group_arrival($previous) + $later} {
      set cost [expr {$cost + $group_span($group)}]
    }
    set previous $group
  }
  set cost [expr {$cost + [box_gap $group_box($previous) $end_box]}]
  # no chain ends on a synchronizer's first stage
  if {!$group_can_end($previous)} {
    set cost [expr {$cost + 1e12}]
  }
  return $cost
}

# flops of a group from first to last by location, nearest first and then untangled
proc flop_path {names first last} {
  global flop_position
  set path [list $first]
  set rest [lmap name $names {expr {$name eq $first || $name eq $last ? [continue] : $name}}]
  while {[llength $rest]} {
    set best ""
    foreach name $rest {
      set gap [distance $flop_position([lindex $path end]) $flop_position($name)]
      if {$best eq "" || $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    lappend path $best
    set rest [lsearch -all -inline -exact -not $rest $best]
  }
  if {$last ne $first} {
    lappend path $last
  }

  set end_index [expr {[llength $path] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $end_index - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $end_index} {incr j} {
        set a $flop_position([lindex $path [expr {$i - 1}]])
        set b $flop_position([lindex $path $i])
        set c $flop_position([lindex $path $j])
        set d $flop_position([lindex $path [expr {$j + 1}]])
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# order of each chain
set first_stage {(^|[./])stage1([$_]|$)}
set group 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # a group is the part of one leaf on this chain
  set groups {}
  foreach names $chain_members($chain) {
    set xs [lmap name $names {lindex $flop_position($name) 0}]
    set ys [lmap name $names {lindex $flop_position($name) 1}]
    set group_box($group) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $group_box($group) x0 y0 x1 y1
    set group_span($group) [expr {$x1 - $x0 + $y1 - $y0}]
    set arrivals [lmap name $names {set clock_arrival($name)}]
    set group_arrival($group) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set group_can_end($group) 0
    foreach name $names {
      if {![regexp $first_stage $name]} {
        set group_can_end($group) 1
      }
    }
    set group_flops($group) $names
    lappend groups $group
    incr group
  }
  lassign $scan_in_point($chain) x y
  set start_box [list $x $y $x $y]
  lassign $scan_out_point($chain) x y
  set end_box [list $x $y $x $y]

  # nearest group first from the scan input
  set order {}
  set box $start_box
  set rest $groups
  while {[llength $rest]} {
    set best ""
    foreach candidate $rest {
      set gap [box_gap $box $group_box($candidate)]
      if {$best eq "" || $gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
    lappend order $best
    set box $group_box($best)
    set rest [lsearch -all -inline -exact -not $rest $best]
  }

  # reversed runs and single moves while either lowers the cost
  set cost [order_cost $order]
  set count [llength $order]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set candidate [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
        set candidate_cost [order_cost $candidate]
        if {$candidate_cost < $cost} {
          set order $candidate
          set cost $candidate_cost
          set improved 1
        }
      }
    }
    for {set i 0} {$i < $count} {incr i} {
      for {set j 0} {$j < $count} {incr j} {
        if {$i == $j} {
          continue
        }
        set moved [lindex $order $i]
        set candidate [linsert [lreplace $order $i $i] $j $moved]
        set candidate_cost [order_cost $candidate]
        if {$candidate_cost < $cost} {
          set order $candidate
          set cost $candidate_cost
          set improved 1
        }
      }
    }
  }

  # flops of each group, entered nearest the chain so far and left nearest the next group
  # Where the configuration asks for it, no chain starts or ends on a spare flop: the spares are
  # held where they stand before the tree, and a chain's ends are port registers, held to the
  # mean clock arrival (run P10).
  set skip_spare_ends [expr {[info exists ::env(SCAN_ENDS_SKIP_SPARES)] && $::env(SCAN_ENDS_SKIP_SPARES)}]
  set chain_order($chain) {}
  set point $scan_in_point($chain)
  for {set k 0} {$k < $count} {incr k} {
    set current [lindex $order $k]
    set names $group_flops($current)
    if {$k == $count - 1} {
      set target_box $end_box
      set candidates [lmap name $names {expr {[regexp $first_stage $name] ? [continue] : $name}}]
      if {$skip_spare_ends} {
        set others [lmap name $candidates {expr {[string match spare_* $name] ? [continue] : $name}}]
        if {[llength $others]} {
          set candidates $others
        }
      }
    } else {
      set target_box $group_box([lindex $order [expr {$k + 1}]])
      set candidates $names
    }
    set last ""
    foreach name $candidates {
      lassign $flop_position($name) x y
      set gap [box_gap [list $x $y $x $y] $target_box]
      if {$last eq "" || $gap < $last_gap} {
        set last $name
        set last_gap $gap
      }
    }
    if {$last eq ""} {
      error "chain $chain can only end on a synchronizer's first stage"
    }
    set first $last
    foreach name $names {
      if {$name eq $last && [llength $names] > 1} {
        continue
      }
      if {$k == 0 && $skip_spare_ends && [string match spare_* $name] && [llength $names] > 2} {
        continue
      }
      set gap [distance $point $flop_position($name)]
      if {$first eq $last || $gap < $first_gap} {
        set first $name
        set first_gap $gap
      }
    }
    set path [flop_path $names $first $last]
    lappend chain_order($chain) {*}$path
    set point $flop_position([lindex $path end])
  }
}

# stitch
set lost {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net $scan_in_net($chain)
  foreach name $chain_order($chain) {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $net} {
      if {$old ne "NULL"} {
        lappend lost [$old getName]
        $scan_input disconnect
      }
      $scan_input connect $net
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_QN]
      $output connect $net
    }
  }
  set input $scan_out_input($chain)
  if {[$input getNet] ne $net} {
    lappend lost [[$input getNet] getName]
    $input disconnect
    $input connect $net
  }
}

# repeaters left driving nothing, and those before them
set removed 0
while {[llength $lost]} {
  set lost [lassign $lost name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set inst [$driver getInst]
  set input [[input_of $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend lost [$input getName]
  }
}

# chains as now stitched, against the order
set wire_after 0
set later_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] names wire
  if {$names ne $chain_order($chain)} {
    error "chain $chain does not trace back in its order"
  }
  set end [lindex $names end]
  if {[regexp $first_stage $end]} {
    error "chain $chain ends on $end"
  }
  set wire_after [expr {$wire_after + $wire}]
  set later_of($chain) [later_links $names]
  incr later_after $later_of($chain)
  utl::report [format "Scan chain %d: %d flops on %d leaves, wire %.0f um (was %.0f um, %d flops),\
 %d links into a later clock (was %d)" $chain [llength $names] [llength $chain_members($chain)] \
    [expr {$wire / $microns}] [expr {$wire_before_of($chain) / $microns}] $length_before($chain) \
    $later_of($chain) $later_before_of($chain)]
}
utl::report [format "Scan chains: wire %.0f um (was %.0f um), %d links into a later clock (was %d),\
 %d repeaters removed" [expr {$wire_after / $microns}] [expr {$wire_before / $microns}] $later_after \
  $later_before $removed]

set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position_in_chain 0
  foreach name $chain_order($chain) {
    puts $file "$chain\t$position_in_chain\t[string map {\\ {}} $name]\t$flop_clock($name)"
    incr position_in_chain
  }
}
close $file

estimate_parasitics -placement
