proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

foreach name {CLASS_LIBS CLASS_LAYOUT CLASS_SDC CLASS_PARASITICS CLASS_REPORT CLASS_PLATFORM} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set parasitics $::env(CLASS_PARASITICS)
if {$parasitics ni {placement global_routing spef}} {
  error "CLASS_PARASITICS is '$parasitics', not placement, global_routing or spef"
}

# slow corner and the layout
foreach lib $::env(CLASS_LIBS) {
  read_liberty [readable $lib]
}
set_cmd_units -time ps -capacitance fF
set layout [readable $::env(CLASS_LAYOUT)]
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CLASS_LEFS) {
    read_lef [readable $lef]
  }
  read_def $layout
} else {
  read_db $layout
}

# clocks propagated once the tree stands, ideal before it
set ::clock_tree_built [expr {[info exists ::env(CLASS_CLOCK_TREE)] && $::env(CLASS_CLOCK_TREE)}]
read_sdc [readable $::env(CLASS_SDC)]
source [readable $::env(CLASS_PLATFORM)/setRC.tcl]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {[info exists ::env(CLASS_GUIDES)] && $::env(CLASS_GUIDES) ne ""} {
      read_guides [readable $::env(CLASS_GUIDES)]
    } else {
      global_route
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef [readable $::env(CLASS_SPEF)]
    # The SDC times the tree before it sets the port loads, which count only once the SPEF is read
    # again, as sign-off reads it.
    read_sdc [readable $::env(CLASS_SDC)]
    read_spef [readable $::env(CLASS_SPEF)]
  }
}

# timer settings as in sign-off, which the make include gives
if {[info exists ::env(CLASS_TIMER_SETTINGS)] && [string trim $::env(CLASS_TIMER_SETTINGS)] ne ""} {
  eval $::env(CLASS_TIMER_SETTINGS)
}

# names as the timer prints them
proc plain {name} {
  string map {\\ {}} $name
}

# A path takes the class of its endpoint's register group, or else of its start.
proc path_class {start end} {
  set rules {
    {* g_lane*.u_parity.payload_partial*} {payload reduction, E1 to E2}
    {pl_valid *} {pl_valid}
    {* u_output.row_data*} {row register, E3 to E4}
    {* g_lane*.u_parity.g_three.parity*} {combiner, E2 to E3}
    {u_sequencer.read_row* g_lane*.u_parity.old_partial*} {flop line read select to E2}
    {* g_lane*.u_parity.old_partial*} {old group reduction, read to E2}
    {*fakeregfile* *} {register file read}
    {* *fakeregfile*} {register file write and address}
    {pl_data* *} {payload input}
    {* u_sequencer.*} {sequencer}
  }
  foreach {pattern label} $rules {
    lassign $pattern start_pattern end_pattern
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $label
    }
  }
  if {[llength [get_ports -quiet $end]]} {
    return "output port"
  }
  if {[llength [get_ports -quiet $start]]} {
    return "other input port"
  }
  return "other"
}

proc vt_of {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
    return [dict get {R RVT L LVT SL SLVT} $flavour]
  }
  return other
}

# cell and wire delay along one path, and the flavours of its cells
proc path_parts {path_end} {
  set cell_delay 0.0
  set wire_delay 0.0
  set flavours [dict create]
  set cells 0
  set previous ""

  # the launch register's clock to output counts as cell delay
  set first [get_property [lindex [get_property $path_end points] 0] pin]
  if {![get_property $first is_port]} {
    set launch [get_cells -of_objects $first]
    set clock_pins [get_pins -of_objects $launch -filter "is_clock == 1"]
    if {[llength $clock_pins] == 1} {
      set cell_delay [expr {[get_property [lindex [get_property $path_end points] 0] arrival]
        - [get_property $clock_pins arrival_max_rise]}]
      dict incr flavours [vt_of [get_property $launch ref_name]]
      incr cells
    }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set same [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
        && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]}]
      if {$same} {
        set cell_delay [expr {$cell_delay + $step}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        dict incr flavours [vt_of $cell]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  list $cells $cell_delay $wire_delay $flavours
}

# endpoints below CLASS_SLACK_MAX (ps, default 0) count, so that a layout that passes still shows its near ends
set slack_max 0.0
if {[info exists ::env(CLASS_SLACK_MAX)] && $::env(CLASS_SLACK_MAX) ne ""} {
  set slack_max $::env(CLASS_SLACK_MAX)
}
set groups [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path_end $ends {
  set start [plain [get_full_name [get_property $path_end startpoint]]]
  set end [plain [get_full_name [get_property $path_end endpoint]]]
  set class [path_class $start $end]
  set slack [get_property $path_end slack]
  if {![dict exists $groups $class]} {
    dict set groups $class [list 0 $slack $path_end 0.0]
  }
  lassign [dict get $groups $class] count worst worst_end total
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} {
    set worst $slack
    set worst_end $path_end
  }
  dict set groups $class [list $count $worst $worst_end $total]
}

set report [open $::env(CLASS_REPORT) w]
puts $report "setup at the slow corner, func constraints [file tail $::env(CLASS_SDC)], parasitics $parasitics"
puts $report "layout $layout"
puts $report [format "endpoints below %.1f ps %d, worst %.1f ps, total %.1f ps" $slack_max [llength $ends] \
  [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]] : 0.0}] \
  [tcl::mathop::+ 0.0 {*}[lmap end $ends {get_property $end slack}]]]
puts $report ""
set order [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]]
foreach class $order {
  lassign [dict get $groups $class] count worst worst_end total
  lassign [path_parts $worst_end] cells cell_delay wire_delay flavours
  puts $report [format "class %-36s endpoints %6d  worst %7.1f ps  total %10.1f ps" "{$class}" $count $worst $total]
  puts $report [format "  worst path from %s to %s" [plain [get_full_name [get_property $worst_end startpoint]]] \
    [plain [get_full_name [get_property $worst_end endpoint]]]]
  set mix [join [lmap flavour {RVT LVT SLVT other} {
    expr {[dict exists $flavours $flavour] ? "$flavour [dict get $flavours $flavour]" : [continue]}
  }] ", "]
  puts $report [format "  %d cells, cell delay %.1f ps, wire delay %.1f ps, flavours %s" $cells $cell_delay $wire_delay $mix]
}
close $report
puts "path classes: [llength $ends] endpoints below $slack_max ps in [dict size $groups] classes"
