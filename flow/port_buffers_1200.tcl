# a buffer at every input port that switches
# The repairs at 833 ps can take the input buffer of pl_valid away and let the port drive the row
# counter's logic, which sign-off's electrical check refuses. After the repairs of the tree, a port
# whose net feeds anything but one buffer or hold delay cell gets a buffer in front of all its
# loads, kept from the repairs after global route.
proc port_buffer_loads {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return {}
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return {}
  }
  return $loads
}

proc keep_port_buffers {cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![llength [port_buffer_loads $bterm]]} {
      continue
    }
    set name [$bterm getName]
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name port_buffer -net_name port_buffer_net
    [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
    incr added
    utl::report "Port buffer $cell for $name"
  }
  return $added
}

proc check_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [port_buffer_loads $bterm]]} {
      error "input port [$bterm getName] feeds logic without a buffer"
    }
  }
}
