set_thread_count $::env(METAL_THREADS)
set out_dir $::env(METAL_DIR)

# libraries of the flow's two corners
define_corners slow fast
foreach library $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $library
}

read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(BLOCK_SDC)

extract_parasitics -ext_model_file $::env(METAL_RC_RULES)
write_spef $out_dir/base.spef
read_spef -corner slow $out_dir/base.spef
read_spef -corner fast $out_dir/base.spef

set log [open $out_dir/changes.txt w]
proc note {text} {
  puts $::log $text
  puts $text
}

proc fail {text} {
  puts "ECO FAIL: $text"
  exit 1
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {point} {
  format "(%.3f, %.3f)" [expr {[lindex $point 0] / $::microns}] [expr {[lindex $point 1] / $::microns}]
}

# every net that carries a register's output, with its polarity, through buffers and inverters
proc family {net} {
  set result [list [list $net 0]]
  set queue $result
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [[output_of $inst] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set polarity [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
      lappend result [list $output $polarity]
      lappend queue [list $output $polarity]
    }
  }
  return $result
}

proc register_output {pattern} {
  set inst [find_one $pattern]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no QN net"
  }
  return $net
}

# registers that a cell's output reaches through logic
proc endpoints {inst} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set result {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [output_of $current]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[is_register $load]} {
        lappend result [$load getName]
      } else {
        lappend queue $load
      }
    }
  }
  return $result
}

# wiring layers of each routed net in the base, from its DEF
set layers_of [dict create]
set layer_file [open $::env(METAL_NET_LAYERS)]
while {[gets $layer_file line] >= 0} {
  lassign [split $line "\t"] name top
  dict set layers_of $name $top
}
close $layer_file

proc top_layer {net} {
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $::layers_of $name]} {
    return [dict get $::layers_of $name]
  }
  return 0
}


# change sites
set flag [find_one {u_ahb.fabric_flag$*}]
set flag_low [register_output {u_ahb.fabric_flag$*}]
set flag_return [find_one {u_ahb.core_flag_return$*}]
set flag_return_low [register_output {u_ahb.core_flag_return$*}]
set fabric_return_low [register_output {u_ahb.u_fabric_flag_return_sync.synced$*}]
set core_flag_low [register_output {u_ahb.u_flag_sync.synced$*}]
set fabric_reset [$block findNet hresetn]
if {$fabric_reset eq "NULL"} {
  fail "no net hresetn"
}
set flag_d [[$flag findITerm D] getNet]
set flag_return_d [[$flag_return findITerm D] getNet]

# timing of the paths that the change joins, before any edit
proc report_paths {file pins} {
  sta::redirect_file_begin $file
  foreach pin $pins {
    foreach corner {slow fast} {
      set delay [expr {$corner eq "slow" ? "max" : "min"}]
      puts "$pin, $delay at $corner"
      report_checks -through [get_pins $pin] -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {slew cap} -digits 1
    }
  }
  sta::redirect_file_end
}

proc pin_name {iterm} {
  string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set joined [list [pin_name [$flag findITerm D]] [pin_name [$flag_return findITerm D]]]
report_paths $out_dir/timing_before.txt $joined
set file [open $out_dir/joined_pins.txt w]
puts $file [join $joined \n]
close $file

# free spares by type
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName]] || [is_register $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set output [output_of $inst]
  if {$output ne "" && [$output getNet] ne "NULL"} {
    continue
  }
  dict lappend spares [lindex [split $master _] 0] $inst
}
foreach type [lsort [dict keys $spares]] {
  note "free spares $type: [llength [dict get $spares $type]]"
}


# gates of the change: name, function, inputs, anchor
# An input is a tap {tap net polarity}, a register's output or its copy of the given polarity,
# or another gate of the change by name.
set cells {
  nand2 {{NAND2x1 {A B}}}
  nor2 {{NOR2x1 {A B}}}
  or2 {{OR2x2 {A B}}}
  and2 {{AND2x2 {A B}}}
  aoi22 {{AOI22x1 {A1 A2 B1 B2}}}
  inv {{INVx1 {A}}}
}
set gates {}
proc gate {name function inputs anchor} {
  lappend ::gates [list $name $function $inputs $anchor]
  return [list gate $name]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
set anchor [centroid [list $flag $flag_return]]

# absorbed fabric reset: hresetn low, fabric flag down and its synchronized return up
set fabric_return [gate fabric_return inv [list [list tap $fabric_return_low 0]] $anchor]
set flag_or_no_return [gate flag_or_no_return nand2 [list [list tap $flag_low 0] $fabric_return] $anchor]
set not_absorbed [gate not_absorbed or2 [list [list tap $fabric_reset 0] $flag_or_no_return] $anchor]
set absorbed [gate absorbed nor2 [list [list tap $fabric_reset 0] $flag_or_no_return] $anchor]

# fabric flag: an absorbed reset leaves it down
set next_flag [gate next_flag and2 [list [list net $flag_d] $not_absorbed] $anchor]

# core flag return: low while the fabric flag is up, and an absorbed reset lets it fall but not rise
set return_and_flag [gate return_and_flag nor2 [list [list tap $flag_return_low 0] [list tap $core_flag_low 0]] $anchor]
set not_next_return [gate not_next_return aoi22 [list [list net $flag_return_d] [list tap $flag_low 0] \
  $absorbed $return_and_flag] $anchor]
set next_return [gate next_return inv [list $not_next_return] $anchor]

# nearest free spare of each gate's function
set chosen [dict create]
set pins_of [dict create]
foreach entry $gates {
  lassign $entry name function inputs anchor
  set best ""
  set best_distance 0
  foreach alternative [dict get $cells $function] {
    lassign $alternative type pins
    if {![dict exists $spares $type]} {
      continue
    }
    foreach spare [dict get $spares $type] {
      set d [distance [center $spare] $anchor]
      if {$best eq "" || $d < $best_distance} {
        set best $spare
        set best_distance $d
        set best_type $type
        set best_pins $pins
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare for $name ($function)"
  }
  dict set spares $best_type [lsearch -all -inline -not -exact [dict get $spares $best_type] $best]
  dict set chosen $name $best
  dict set pins_of $name $best_pins
}

# nearest copy of a register's output with the polarity asked for, routed no higher than M5
proc tap_net {root polarity place} {
  set best ""
  set best_distance 0
  foreach member [family $root] {
    lassign $member net inverted
    if {$inverted != $polarity || [top_layer $net] > 5} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [center [$iterm getInst]] $place]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    fail "no copy of [$root getName] with polarity $polarity is routed no higher than M5"
  }
  return $best
}

# edits
set gained [dict create]
set lost [dict create]
set created [dict create]
set ties [dict create]
set used {}
proc net_of {reference place} {
  switch [lindex $reference 0] {
    tap {
      return [tap_net [lindex $reference 1] [lindex $reference 2] $place]
    }
    net {
      return [lindex $reference 1]
    }
    gate {
      return [[output_of [dict get $::chosen [lindex $reference 1]]] getNet]
    }
  }
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict lappend ::lost [$old getName] "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    } else {
      $iterm disconnect
    }
  }
  $iterm connect $net
  dict set ::gained [$net getName] 1
}

# outputs first, so that every gate input finds its source's net
foreach entry $gates {
  set name [lindex $entry 0]
  set spare [dict get $chosen $name]
  set net [odb::dbNet_create $block handshake_fix_$name]
  dict set created [$net getName] 1
  if {[catch {[output_of $spare] connect $net} message]} {
    note "refused on dont_touch [$spare getName]: $message"
    $spare setDoNotTouch 0
    note "dont_touch lifted on [$spare getName]"
  }
  if {[$spare isDoNotTouch]} {
    $spare setDoNotTouch 0
    note "dont_touch lifted on [$spare getName]"
  }
  [output_of $spare] connect $net
  lappend used $spare
}

foreach entry $gates {
  lassign $entry name cell inputs anchor
  set spare [dict get $chosen $name]
  set pins [lmap pin [dict get $pins_of $name] {$spare findITerm $pin}]
  if {[llength $pins] != [llength $inputs] || "NULL" in $pins} {
    fail "[$spare getName] lacks pins [dict get $pins_of $name] for [llength $inputs] signals"
  }
  foreach iterm $pins reference $inputs {
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match TIELO* [driver_master $tie]]} {
      fail "[$spare getName]/[[$iterm getMTerm] getName] is not tied low"
    }
    dict set ties [$tie getName] 1
    move $iterm [net_of $reference [center $spare]]
  }
  note [format "spare %-18s %-22s %-9s at %s" $name [$spare getName] [[$spare getMaster] getName] [um [center $spare]]]
}


# loads moved to the new signals
move [$flag findITerm D] [net_of $next_flag {0 0}]
move [$flag_return findITerm D] [net_of $next_return {0 0}]

foreach spare $used {
  $spare setDoNotTouch 1
  note "dont_touch set again on [$spare getName]"
}

# nets to route: new nets, every net that gained a pin and those that lost one below M6; a net
# that lost a pin and has wiring above M5, or no load left, keeps its wiring less the branch to it
set route {}
set prune {}
foreach name [lsort [dict keys $gained]] {
  set net [$block findNet $name]
  if {![dict exists $created $name] && [top_layer $net] > 5} {
    fail "$name gains a pin but is routed above M5"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend route $name
}
foreach name [lsort [dict keys $lost]] {
  if {[dict exists $gained $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[top_layer $net] > 5 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    foreach pin [dict get $lost $name] {
      lappend prune "$name\t$pin"
    }
  } else {
    odb::dbWire_destroy [$net getWire]
    lappend route $name
  }
}
note "nets routed again: [llength $route], nets cut back: [llength [lsort -unique [lmap line $prune {lindex [split $line \t] 0}]]]"

set file [open $out_dir/spares_used.tsv w]
puts $file "gate\tinstance\tcell\tx_um\ty_um"
foreach entry $gates {
  set name [lindex $entry 0]
  set spare [dict get $chosen $name]
  lassign [center $spare] x y
  puts $file [format "%s\t%s\t%s\t%.3f\t%.3f" $name [$spare getName] [[$spare getMaster] getName] \
    [expr {$x / $microns}] [expr {$y / $microns}]]
}
close $file

set file [open $out_dir/route_nets.txt w]
puts $file [join $route \n]
close $file
set file [open $out_dir/prune_pins.tsv w]
puts $file [join $prune \n]
close $file

write_def $out_dir/edited.def
write_verilog $out_dir/edited.v
write_db $out_dir/edited.odb
close $log
