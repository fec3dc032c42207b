proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

foreach name {PATHS_LIBS PATHS_LAYOUT PATHS_SPEF PATHS_SDC PATHS_CELLS PATHS_MODE PATHS_CORNER PATHS_CHECK PATHS_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set check $::env(PATHS_CHECK)
if {$check ni {setup hold}} {
  error "PATHS_CHECK is $check, not setup or hold"
}
set delay [dict get {setup max hold min} $check]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]

# libraries of one corner
foreach lib $::env(PATHS_LIBS) {
  read_liberty [readable $lib]
}
set_cmd_units -time ps -capacitance fF

# routed layout and its parasitics
set layout [readable $::env(PATHS_LAYOUT)]
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(PATHS_LEFS) {
    read_lef [readable $lef]
  }
  read_def $layout
} else {
  read_db $layout
}
set spef [readable $::env(PATHS_SPEF)]
read_spef $spef

# constraints of one mode
set ::clock_tree_built 1
read_sdc [readable $::env(PATHS_SDC)]
# The SPEF is read again because the SDC times the clock tree before it sets the port loads,
# and those loads are seen only once the parasitics are read anew.
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# added cells and their pins
set file [open [readable $::env(PATHS_CELLS)]]
set names {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $file
if {![llength $names]} {
  error "no cell in $::env(PATHS_CELLS)"
}
set pins {}
set missing {}
foreach name $names {
  set cell [get_cells -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $cell] != 1} {
    lappend missing $name
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock] && [get_property $pin direction] in {input output}} {
      lappend pins $pin
    }
  }
}
if {[llength $missing]} {
  error "[llength $missing] of [llength $names] cells not in $layout: [join $missing {, }]"
}

# A net of the new logic without parasitics would be timed with no wire at all, so every
# driver of a net on an added cell must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  dict set unannotated [string trim $line] 1
}
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    error "[get_full_name $pin] is not connected"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      error "net [get_full_name $net] of [get_full_name $pin] has no parasitics in $spef"
    }
  }
}

# report
set report $::env(PATHS_REPORT)
set out [open $report w]
puts $out "paths through new cells, $::env(PATHS_MODE) mode, $::env(PATHS_CORNER) corner, $check"
puts $out "layout $layout"
puts $out "parasitics $spef"
puts $out "cells [llength $names], pins [llength $pins]"
close $out
report_worst_slack -$delay -digits 2 >> $report

set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count $count]
if {![llength $ends]} {
  error "no $check path through the [llength $names] added cells"
}
report_checks -path_delay $delay -through $pins -group_path_count $count -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report
puts "new logic: $check paths [llength $ends], report $report"
