exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(OBJECTS_DIR)/floorplan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set pitch 15.0

proc microns {value} {
  expr {[ord::dbu_to_microns $value] * 1.0}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# keep-outs: register files with their halos, and placement blockages
set halo $floorplan(halo)
set regfiles {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    lappend regfiles [list $x1 $y1 $x2 $y2]
    lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_microns [$blockage getBBox]]
}

# rows by their lower edge
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}

# A cluster stands on three rows and about 2.4 um of width, so its point must leave that
# block inside the rows and clear of every keep-out.
set block_width 2.4
proc row_at {y} {
  expr {int(floor([ord::microns_to_dbu $y] / double($::row_height))) * $::row_height}
}

proc cluster_fits {x y} {
  global rows row_height keepouts block_width
  set base [row_at $y]
  set x1 [ord::microns_to_dbu [expr {$x - $block_width / 2}]]
  set x2 [ord::microns_to_dbu [expr {$x + $block_width / 2}]]
  foreach row_y [list [expr {$base - $row_height}] $base [expr {$base + $row_height}]] {
    set covered 0
    if {[dict exists $rows $row_y]} {
      foreach span [dict get $rows $row_y] {
        if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set y1 [microns [expr {$base - $row_height}]]
  set y2 [microns [expr {$base + 2 * $row_height}]]
  foreach keepout $keepouts {
    lassign $keepout a1 b1 a2 b2
    if {$x - $block_width / 2 < $a2 && $a1 < $x + $block_width / 2 && $y1 < $b2 && $b1 < $y2} {
      return 0
    }
  }
  return 1
}

# channels: gaps wider than two halos between a register file and its east neighbour
set channels {}
foreach west $regfiles {
  lassign $west wx1 wy1 wx2 wy2
  set east ""
  foreach other $regfiles {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 >= $wx2 && $oy1 < $wy2 && $wy1 < $oy2 && ($east eq "" || $ox1 < [lindex $east 0])} {
      set east $other
    }
  }
  if {$east ne "" && [lindex $east 0] - $wx2 > 2 * $halo} {
    lassign $east ex1 ey1 ex2 ey2
    lappend channels [list $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
  }
}

# grid rows
# The rows are centred in the band between the south bank's halo and the north bank's, so that
# the rows nearest the two bank mouths lie just off the halos. Columns are centred on the die.
set south_top 0.0
set north_bottom $floorplan(height)
foreach regfile $regfiles {
  lassign $regfile x1 y1 x2 y2
  if {$y1 < $halo} {
    set south_top [expr {max($south_top, $y2 + $halo)}]
  } elseif {$y2 > $floorplan(height) - $halo} {
    set north_bottom [expr {min($north_bottom, $y1 - $halo)}]
  }
}
set band [expr {$north_bottom - $south_top}]
set first_row [expr {$south_top + ($band - floor($band / $pitch) * $pitch) / 2}]
set rectangle [expr {[info exists floorplan(outline)] && $floorplan(outline) eq "rect"}]
set first_column [expr {($floorplan(width) - floor($floorplan(width) / $pitch) * $pitch) / 2}]

proc in_channel {x y} {
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Inside a bank each grid row that crosses a channel puts its cluster on the channel's centre
# line, in place of the grid points that fall into the register files. A single cluster in a
# channel's far half leaves cells near the mouth of a 12 um channel, and near the mouth of a
# 6 um channel whose mouth lies between two grid columns, more than 15 um from any cluster.
set points {}
set grid_count 0
set channel_count 0
set far_count 0
set rows_y {}
for {set j [expr {-int(floor($first_row / $pitch))}]} {$first_row + $j * $pitch <= $floorplan(height)} {incr j} {
  lappend rows_y $j [expr {$first_row + $j * $pitch}]
}
# On the rectangle the west column and the ends of the banks run to the north and south edges, so
# an edge left more than half a pitch beyond the last row gets a row of its own halfway to it.
if {$rectangle} {
  lassign [lrange $rows_y 0 1] j y
  if {$y > $pitch / 2} {
    set rows_y [concat [list [expr {$j - 1}] [expr {$y / 2}]] $rows_y]
  }
  lassign [lrange $rows_y end-1 end] j y
  if {$floorplan(height) - $y > $pitch / 2} {
    lappend rows_y [expr {$j + 1}] [expr {($y + $floorplan(height)) / 2}]
  }
}
foreach {j y} $rows_y {
  set offset [expr {$j % 2 ? $pitch / 2 : 0.0}]
  for {set x [expr {$first_column + $offset}]} {$x <= $floorplan(width)} {set x [expr {$x + $pitch}]} {
    if {![in_channel $x $y] && [cluster_fits $x $y]} {
      lappend points [list $x $y]
      incr grid_count
    }
  }
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    if {!$rectangle && $y1 < $y && $y < $y2 && [cluster_fits $x $y]} {
      lappend points [list $x $y]
      incr channel_count
      # the far half is the one toward the die edge that the bank stands on
      if {($y1 + $y2 > $floorplan(height)) == ($y > ($y1 + $y2) / 2)} {
        incr far_count
      }
    }
  }
}
# On the rectangle each channel takes its two clusters a quarter of its depth from either end, so
# that both reach the walls of their half whatever the rows' phase.
if {$rectangle} {
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    foreach y [list [expr {$y1 + ($y2 - $y1) / 4}] [expr {$y2 - ($y2 - $y1) / 4}]] {
      if {![cluster_fits $x $y]} {
        error "no spare cluster fits at ($x $y) in the channel from $x1 to $x2 um"
      }
      lappend points [list $x $y]
      incr channel_count
      if {($y1 + $y2 > $floorplan(height)) == ($y > ($y1 + $y2) / 2)} {
        incr far_count
      }
    }
  }
}
# On the rectangle the rows beside the 64x64 files, which are shorter than their neighbours, lie
# beyond both the grid and the channels, so any row site left over 14 um from every cluster gets
# one at the nearest place where a cluster fits.
set reach_count 0
if {$rectangle} {
  proc in_rows {x y} {
    global rows row_height keepouts
    set base [row_at $y]
    set x_dbu [ord::microns_to_dbu $x]
    if {![dict exists $rows $base]} {
      return 0
    }
    set covered 0
    foreach span [dict get $rows $base] {
      if {[lindex $span 0] <= $x_dbu && $x_dbu <= [lindex $span 1]} {
        set covered 1
      }
    }
    foreach keepout $keepouts {
      lassign $keepout a1 b1 a2 b2
      if {$a1 <= $x && $x <= $a2 && $b1 <= $y && $y <= $b2} {
        return 0
      }
    }
    return $covered
  }
  proc nearest {x y} {
    set best 1e9
    foreach point $::points {
      set best [expr {min($best, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    return $best
  }
  set offsets {}
  for {set dx -6.0} {$dx <= 6.0} {set dx [expr {$dx + 0.5}]} {
    for {set dy -6.0} {$dy <= 6.0} {set dy [expr {$dy + 0.5}]} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  for {set y 0.5} {$y < $floorplan(height)} {set y [expr {$y + 1.0}]} {
    for {set x 0.5} {$x < $floorplan(width)} {set x [expr {$x + 1.0}]} {
      if {![in_rows $x $y] || [nearest $x $y] <= 14.0} {
        continue
      }
      set placed 0
      foreach offset $offsets {
        lassign $offset -> dx dy
        if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
          lappend points [list [expr {$x + $dx}] [expr {$y + $dy}]]
          incr reach_count
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "no spare cluster fits within 6 um of the row site at ($x $y)"
      }
    }
  }
  utl::report "Spare clusters added for reach: $reach_count"
}
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]
utl::report [format "Spare clusters: %d, of them %d on a %.0f um grid from x = %.3f um and y = %.3f um and %d on the\
 centre lines of %d channels (%d in their far halves)" [llength $points] $grid_count $pitch $first_column $first_row \
  $channel_count [llength $channels] $far_count]

# scan chains as stitched, traced back from each scan output
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_input {inst} {
  if {![regexp {^(CK)?(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the scan flop that drives a net through repeaters, or "" at the chain's scan input
proc chain_driver {net scan_in} {
  while {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $scan_in] < 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    set input [repeater_input $inst]
    if {$input eq ""} {
      error "scan net [$net getName] is driven by [$inst getName]"
    }
    set net [$input getNet]
  }
  return ""
}

# flops of a chain from its scan input, and the pin that the last one reaches on the way out
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set sink ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      break
    }
    set sink [repeater_input $inst]
    if {$sink eq ""} {
      error "scan_out\[$chain\] is driven by [$inst getName]"
    }
    set net [$sink getNet]
  }
  if {$sink eq ""} {
    error "scan_out\[$chain\] is not driven through a buffer"
  }

  set flops {}
  while {$inst ne ""} {
    set flops [linsert $flops 0 $inst]
    if {[llength $flops] > [llength [$block getInsts]]} {
      error "chain $chain loops"
    }
    set inst [chain_driver [[$inst findITerm SI] getNet] $scan_in]
  }
  list $flops $sink
}

set chain_count 12
set core_chains 11
set order [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $order
while {[gets $order line] >= 0} {
  lassign [split $line \t] chain position name clock
  set chain_clock($chain) $clock
}
close $order

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] chain_flops($chain) chain_sink($chain)
  set chain_points($chain) [concat \
    [list [box_centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]] \
    [lmap inst $chain_flops($chain) {box_centre [$inst getBBox]}] \
    [list [box_centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]]]
}

# cheapest place for a flop at point in a chain: the index it takes and the added wire
proc best_link {chain point} {
  set best ""
  set index 0
  foreach before [lrange $::chain_points($chain) 0 end-1] after [lrange $::chain_points($chain) 1 end] {
    set cost [expr {[manhattan $before $point] + [manhattan $point $after] - [manhattan $before $after]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost]
    }
    incr index
  }
  return $best
}

# nets the spare flops join
set clock_net [[$block findBTerm clk] getNet]
set core_flops {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  foreach inst $chain_flops($chain) {
    lappend core_flops [list $inst [box_centre [$inst getBBox]]]
  }
}

# cluster contents, placed on three rows around the point, widest cells first
set contents {
  flop SDFHx1 xor2 XOR2x1 aoi22 AOI22x1 oai22 OAI22x1 buf BUFx4
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 and2 AND2x2 or2 OR2x2
  inv_0 INVx1 inv_1 INVx1 tielo TIELOx1 tiehi TIEHIx1
}

set regions [$block getRegions]
set spare_flops {}
set cluster 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_c%03d" $cluster]
  set base [row_at $y]
  set fill {0 0 0}
  set members {}
  foreach {kind cell} $contents {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set line [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
    lset fill $line [expr {[lindex $fill $line] + [$master getWidth]}]
    lappend members [list $inst $line [expr {[lindex $fill $line] - [$master getWidth]}]]
  }
  set centre [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  foreach member $members {
    lassign $member inst line offset
    set row_y [expr {$base + ($line - 1) * $row_height}]
    foreach span [dict get $rows $row_y] {
      if {[lindex $span 0] <= [lindex $centre 0] && [lindex $centre 0] <= [lindex $span 1]} {
        lassign $span row_x1 row_x2 orient site
      }
    }
    set left [expr {[lindex $centre 0] - [lindex $fill $line] / 2 + $offset}]
    set left [expr {$row_x1 + round(double($left - $row_x1) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }

  # a cluster inside a region joins it, since the legalizer keeps other cells out
  foreach region $regions {
    foreach boundary [$region getBoundaries] {
      lassign [box_microns $boundary] x1 y1 x2 y2
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        foreach member $members {
          $region addInst [lindex $member 0]
        }
      }
    }
  }

  # every input low
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [[$block findInst ${prefix}_tielo] findITerm L] connect $tie_net
  foreach member $members {
    set inst [lindex $member 0]
    if {[is_scan_flop $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }

  # the flop takes clk, and scan_en from the nearest core flop's branch
  set flop [$block findInst ${prefix}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $clock_net
  set nearest ""
  foreach entry $core_flops {
    set distance [manhattan [lindex $entry 1] $centre]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $entry 0]
      set nearest_distance $distance
    }
  }
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  lappend spare_flops $flop

  # gates, ties and their net are held against repair; the flop stays free for the clock tree
  foreach member $members {
    set inst [lindex $member 0]
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect

# spare flops on the core chains
# Each flop goes to the chain where it adds the least wire, with no chain taking more than one
# above an even share, so that the chains stay balanced.
set share [expr {int(ceil([llength $spare_flops] / double($core_chains))) + 1}]
set candidates {}
foreach flop $spare_flops {
  set point [box_centre [$flop getBBox]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend candidates [list $flop $chain [lindex [best_link $chain $point] 1]]
  }
}
set taken {}
foreach candidate [lsort -real -index 2 $candidates] {
  lassign $candidate flop chain cost
  if {[dict exists $taken $flop] || [dict size [dict filter $taken value $chain]] >= $share} {
    continue
  }
  dict set taken $flop $chain
}

dict for {flop chain} $taken {
  set point [box_centre [$flop getBBox]]
  set index [lindex [best_link $chain $point] 0]
  set flops $chain_flops($chain)
  if {$index < [llength $flops]} {
    set next [[lindex $flops $index] findITerm SI]
  } else {
    set next $chain_sink($chain)
  }
  set net [$next getNet]
  $next disconnect
  [$flop findITerm SI] connect $net
  set output [odb::dbNet_create $block [$flop getName]_QN]
  [$flop findITerm QN] connect $output
  $next connect $output
  set chain_flops($chain) [linsert $flops $index $flop]
  set chain_points($chain) [linsert $chain_points($chain) [expr {$index + 1}] $point]
}

# each chain traced again must give the order it was stitched in
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lindex [trace_chain $chain] 0] ne $chain_flops($chain)} {
    error "chain $chain does not trace back in its order"
  }
}

set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst $chain_flops($chain) {
    puts $file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$chain_clock($chain)"
    incr position
  }
  utl::report "Scan chain $chain: [llength $chain_flops($chain)] flops,\
 [dict size [dict filter $taken value $chain]] of them spares"
}
close $file
