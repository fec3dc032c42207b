set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_DIR)

# rectangles that tile a rectilinear outline, one band between each pair of vertex heights
proc outline_rects {points} {
  set heights [lsort -integer -unique [lmap {x y} $points {set y}]]
  set count [expr {[llength $points] / 2}]
  set rects {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
      set j [expr {($i + 1) % $count}]
      lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $bottom $right $top]
    }
  }
  return $rects
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# netlist and parasitics
# One SPEF serves every corner, because the kit has one set of extraction rules.
source $platform/setRC.tcl
source $::env(FLOW_DIR)/final_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_verilog $out/cibch_tx.v
write_spef $out/cibch_tx.spef

# abstract
# The kit's technology LEF has no OVERLAP layer, so the L is drawn as obstructions over its
# rectangles on every layer in use. SIZE stays the bounding box, and the notch is left free.
set lef $out/cibch_tx.lef
write_abstract_lef -bloat_occupied_layers $lef
set points [concat {*}[[$block getDieAreaPolygon] getPoints]]
set corners [expr {[llength $points] / 2}]

# pins that stand back from an edge
# The payload pins stand a clearance inside the notch's top edge. Their layer's obstruction
# leaves a column open from each pin to the edge, through which the framer reaches it, and
# covers the gaps between the columns, where the router may have run other wires.
set reach [ord::microns_to_dbu 1.0]
set setbacks {}
set columns {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      for {set i 0} {$i < $corners} {incr i} {
        set j [expr {($i + 1) % $corners}]
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {$y1 != $y2 || [$box xMin] < min($x1, $x2) || [$box xMax] > max($x1, $x2)} continue
        if {[$box yMin] > $y1 && [$box yMin] - $y1 <= $reach} {
          set shift [expr {[$box yMin] - $y1}]
        } elseif {[$box yMax] < $y1 && $y1 - [$box yMax] <= $reach} {
          set shift [expr {[$box yMax] - $y1}]
        } else {
          continue
        }
        if {![dict exists $setbacks $layer $i] || abs($shift) > abs([dict get $setbacks $layer $i])} {
          dict set setbacks $layer $i $shift
        }
        dict lappend columns $layer,$i [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set layer_rects {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set shifted $points
  set gaps {}
  if {[dict exists $setbacks $name]} {
    dict for {i shift} [dict get $setbacks $name] {
      set j [expr {($i + 1) % $corners}]
      set edge_y [lindex $points [expr {2 * $i + 1}]]
      lset shifted [expr {2 * $i + 1}] [expr {$edge_y + $shift}]
      lset shifted [expr {2 * $j + 1}] [expr {$edge_y + $shift}]
      set left [expr {min([lindex $points [expr {2 * $i}]], [lindex $points [expr {2 * $j}]])}]
      set right [expr {max([lindex $points [expr {2 * $i}]], [lindex $points [expr {2 * $j}]])}]
      set low [expr {min($edge_y, $edge_y + $shift)}]
      set high [expr {max($edge_y, $edge_y + $shift)}]
      foreach column [lsort -integer -index 0 [dict get $columns $name,$i]] {
        lassign $column start end
        if {$start > $left} {
          lappend gaps [list $left $low $start $high]
        }
        set left [expr {max($left, $end)}]
      }
      if {$right > $left} {
        lappend gaps [list $left $low $right $high]
      }
      utl::report "$name obstruction: [llength [dict get $columns $name,$i]] pin columns open\
        [ord::dbu_to_microns [expr {abs($shift)}]] um deep"
    }
  }
  dict set layer_rects $name [lmap rect [concat [outline_rects $shifted] $gaps] {
    format "     RECT  %s ;" [join [lmap value $rect {ord::dbu_to_microns $value}]]
  }]
}

set file [open $lef]
set text [read $file]
close $file
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND cibch_tx" $text]
if {$obs_start < 0 || $obs_end < $obs_start} {
  error "no obstruction section in $lef"
}
set obs {}
foreach line [split [string range $text $obs_start $obs_end] "\n"] {
  if {[regexp {^\s+RECT } $line]} continue
  lappend obs $line
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lappend obs {*}[dict get $layer_rects $layer]
  }
}
set file [open $lef w]
puts -nonewline $file [string range $text 0 [expr {$obs_start - 1}]][join $obs "\n"][string range $text [expr {$obs_end + 1}] end]
close $file
exit
