exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(OBJECTS_DIR)/floorplan.tcl
if {$floorplan(outline) ne "rect"} {
  error "the rectangular floorplan hook was given the $floorplan(outline) outline"
}

set block [ord::get_db_block]

proc to_dbu {values} {
  lmap value $values {ord::microns_to_dbu $value}
}

# pins
proc ports_by_bit {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

proc place_pin_row {names spec} {
  lassign $spec layer axis fixed size positions
  if {[llength $names] != [llength $positions]} {
    error "[llength $names] ports for [llength $positions] places on $layer"
  }
  foreach name $names position $positions {
    if {$axis eq "x"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# Both edges list their pins from the south up: lane 1 (payload bits 353 to 705, rows 384 to 767)
# faces the south bank and lane 0 the north bank, with the handshake between them.
set payload [ports_by_bit pl_data*]
set west_pins [concat [lreverse [lrange $payload 353 end]] pl_valid pl_ready [lreverse [lrange $payload 0 352]]]
place_pin_row $west_pins $pins(payload)

set rows [lreverse [ports_by_bit row_data*]]
set east_pins [concat [lrange $rows 0 383] row_valid row_period_start [lrange $rows 384 end]]
place_pin_row $east_pins $pins(rows)

set north_pins [concat clk rst_n hclk hresetn hsel [ports_by_bit htrans*] hwrite [ports_by_bit hsize*] \
  [ports_by_bit haddr*] hready [ports_by_bit hwdata*] hreadyout hresp [ports_by_bit hrdata*]]
place_pin_row $north_pins $pins(north)

set scan_pins scan_en
foreach scan_in [ports_by_bit scan_in*] scan_out [ports_by_bit scan_out*] {
  lappend scan_pins $scan_in $scan_out
}
place_pin_row $scan_pins $pins(scan)

set placed [llength [concat $west_pins $east_pins $north_pins $scan_pins]]
if {$placed != [llength [get_ports *]]} {
  error "placed $placed pins of [llength [get_ports *]] ports"
}

source $::env(FLOW_DIR)/scan_swap.tcl

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  expr {[llength $inputs] == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers whose data input a net reaches through buffers and inverters
proc registers_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[single_input $inst] && [set next [output_net $inst]] ne "NULL"} {
      lappend found {*}[registers_fed_by $next]
    }
  }
  return $found
}

# payload pin registers, found from the ports
set pin_registers {}
foreach port [get_ports pl_data*] {
  lappend pin_registers {*}[registers_fed_by [[$block findBTerm [get_name $port]] getNet]]
}
set payload_count [llength [get_ports pl_data*]]
if {[llength [lsort -unique $pin_registers]] != $payload_count} {
  error "found [llength $pin_registers] pin registers for $payload_count payload bits"
}

# The column is the pin registers' region over its whole height, so that they and their hold
# buffers stand by the pins at a low density. The region keeps every other cell out, so it serves
# the global placement alone, and the stage after it removes the region. The E1 payload registers
# stay free and stand at their lanes' reductions, which keeps each payload bit's fanout short
# (run P12).
set column [odb::dbRegion_create $block west_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column {*}[to_dbu [dict get $floorplan(regions) west_column]]
foreach register [lsort -unique $pin_registers] {
  $column addInst $register
}
set area 0.0
foreach register $pin_registers {
  set master [$register getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign [dict get $floorplan(regions) west_column] x1 y1 x2 y2
utl::report [format "West column holds %d pin registers (%.1f um2, %.1f%% of its %.0f um2)" \
  [llength $pin_registers] $area [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}] [expr {($x2 - $x1) * ($y2 - $y1)}]]

# row register along the east edge, found from the row ports back through their drivers
set row_register [odb::dbRegion_create $block row_register]
$row_register setRegionType INCLUSIVE
odb::dbBox_create $row_register {*}[to_dbu [dict get $floorplan(regions) row_band]]
foreach port [get_ports row_*] {
  set net [[$block findBTerm [get_name $port]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver getRegion] ne "NULL"} {
      break
    }
    $row_register addInst $driver
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match SDFH* [[$driver getMaster] getName]] || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}
utl::report "Row register region holds [llength [$row_register getRegionInsts]] cells"
