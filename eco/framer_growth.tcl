read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(ECO_DIR)/floorplan.tcl
source $::env(ECO_DIR)/floorplan.tcl

proc to_dbu {values} {
  lmap value $values {ord::microns_to_dbu $value}
}

lassign [to_dbu [list $floorplan(notch_x) $floorplan(notch_y) $floorplan(strip_y) $floorplan(clearance)]] \
  notch_x notch_y strip_y clearance
set growth [expr {$strip_y - $notch_y}]

# every obstruction and blockage west of x, between y1 and y2, or off the die
proc remove_blockages {block x y1 y2} {
  set area [odb::Rect]
  $area init 0 $y1 $x $y2
  set die [$block getDieArea]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [[$obstruction getBBox] getBox]
    if {[$area contains $box] || ![$die overlaps $box]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    if {[$area contains $box] || ![$die overlaps $box]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  return $removed
}

set_thread_count $::env(ECO_THREADS)
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# outline
# A DEF that holds only the die area is read as a floorplan, because the polygon cannot be built
# from Tcl. It replaces the die and the blockages that the tool keeps outside it, and nothing else.
set die [lreplace $floorplan(die) 1 1 $floorplan(strip_y)]
set die [lreplace $die 3 3 $floorplan(strip_y)]
set points [lmap {x y} [to_dbu $die] {format "( %d %d )" $x $y}]
set die_def $::env(ECO_DIR)/die_area.def
set out [open $die_def w]
puts $out "VERSION 5.8 ;\nDESIGN [$block getName] ;\nUNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $out "DIEAREA [join $points] ;\nEND DESIGN"
close $out
read_def -floorplan_initialize $die_def
utl::report "Die area [join [[$block getDieAreaPolygon] getPoints]]"

# strip blockages, now outside the die
utl::report "Removed [remove_blockages $block $notch_x $notch_y $strip_y] strip blockages"

# payload pins move up with the edge
set payload_nets {}
foreach bterm [$block getBTerms] {
  if {![string match pl_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $growth}] [$box xMax] [expr {[$box yMax] + $growth}]
    }]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
  lappend payload_nets [$bterm getNet]
}
utl::report "Moved [llength $payload_nets] payload pins up by [ord::dbu_to_microns $growth] um"

# payload wires
foreach net $payload_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# supply straps end at the new notch edge
# They stop the pin clearance short of the edge, not the 1 um that the base kept, so that they
# still cover the stacks of the lowest rails at 0.27 and 0.54 um above it.
set strap_end [expr {$strip_y + $clearance}]
set trimmed 0
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] >= $notch_x || [$sbox yMin] >= $strip_y} {
        continue
      }
      if {[$sbox isVia] || [$sbox yMax] <= $strip_y} {
        odb::dbSBox_destroy $sbox
        incr removed
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [list [$sbox xMin] $strap_end [$sbox xMax] [$sbox yMax]]
      set type [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer {*}$shape $type $direction
      incr trimmed
    }
  }
}
utl::report "Trimmed $trimmed supply straps and removed $removed shapes below the new notch edge"

# supply pins on the straps
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes [lmap box [$bpin getBoxes] {
        set y1 [$box yMin]
        if {[$box xMin] < $notch_x && $y1 < $strip_y} {
          set y1 $strap_end
        }
        list [$box getTechLayer] [$box xMin] $y1 [$box xMax] [$box yMax]
      }]
      if {$shapes eq [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
}

# The lowest rail of the west arm now runs under the payload pins, whose M5 shapes would short its
# stacks to the straps. The stacks keep only their M3 foot there, which is carried up on M3 to the
# foot of the stack on the next rail of the same net, two rows higher.
set rail_y [ord::microns_to_dbu [lindex $floorplan(core) 1]]
set next_y [expr {$rail_y + 2 * [ord::microns_to_dbu 0.27]}]
set cut 0
set joined 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set feet {}
    set heads {}
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] > $notch_x} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer eq "M3" && ![$sbox isVia] && [$sbox yMin] <= $next_y && [$sbox yMax] >= $next_y} {
        dict set heads [$sbox xMin] $sbox
      }
      if {[$sbox yMin] > $rail_y || [$sbox yMax] < $rail_y} {
        continue
      }
      if {$layer eq "M3" && ![$sbox isVia]} {
        lappend feet $sbox
      } elseif {$layer in {M3 M4 M5 M6 M7 M8}} {
        odb::dbSBox_destroy $sbox
        incr cut
      }
    }
    foreach foot $feet {
      if {![dict exists $heads [$foot xMin]]} {
        continue
      }
      set head [dict get $heads [$foot xMin]]
      odb::dbSBox_create $swire [$foot getTechLayer] [$foot xMin] [$foot yMin] [$foot xMax] [$head yMax] \
        [$foot getWireShapeType] [$foot getDirection]
      incr joined
    }
  }
}
utl::report "Removed $cut stack shapes from the lowest rail of the west arm and joined $joined feet to the next rail"

global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DIR)/route_drc.rpt

# blockages outside the new die
# The notch's own blockages stay through the route, which they keep out of the framer's area, and
# go with everything else outside the die once it has ended.
utl::report "Removed [remove_blockages $block $notch_x 0 $strip_y] blockages outside the die"

# outputs
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set die_area [expr {[ord::microns_to_dbu $floorplan(width)] * double([ord::microns_to_dbu $floorplan(height)]) \
  - $notch_x * double($strip_y)}]
utl::report [format "Utilization of the L %.1f%% (%.0f um2 of cells, taps and macros in %.0f um2)" \
  [expr {100.0 * $cell_area / $die_area}] [expr {$cell_area / 1e6}] [expr {$die_area / 1e6}]]

write_db $::env(ECO_DIR)/cibch_tx_eco.odb
write_def $::env(ECO_DIR)/cibch_tx_eco.def

# The netlist leaves out fill and taps, as the base's does, so that cell counts and shares agree.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_DIR)/cibch_tx_eco.v
