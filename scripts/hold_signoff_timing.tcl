proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

foreach name {HOLD_LIBS HOLD_LAYOUT HOLD_SPEF HOLD_SDC HOLD_ENDPOINTS HOLD_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set work $::env(HOLD_WORK)

# libraries of the fast corner
foreach lib $::env(HOLD_LIBS) {
  read_liberty [readable $lib]
}
set_cmd_units -time ps -capacitance fF

# final layout with the sign-off parasitics
read_db [readable $::env(HOLD_LAYOUT)]
set spef [readable $::env(HOLD_SPEF)]
read_spef $spef

# functional constraints with the built tree
# The layout flow leaves scan_en free through this variable, and sign-off holds it at 0 in func.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc [readable $::env(HOLD_SDC)]
# The SDC times the tree before it sets the port loads, which count only once the SPEF is read again.
read_spef $spef

# timer settings as in sign-off
if {[info exists ::env(HOLD_TIMER_SETTINGS)] && [string trim $::env(HOLD_TIMER_SETTINGS)] ne ""} {
  eval $::env(HOLD_TIMER_SETTINGS)
}

# netlist for the hold buffer trace
set block [ord::get_db_block]
set out [open $work/netlist.tsv w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
set instances 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
  }
  if {![llength $pins]} {
    continue
  }
  set master [$inst getMaster]
  puts $out [join [list cell [$inst getName] [$master getName] [$master isBlock] {*}$pins] \t]
  incr instances
}
close $out
puts "netlist: $instances connected instances"

# worst hold path of every endpoint
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] < 1000} {
  error "only [llength $ends] hold endpoints found"
}
set out [open $work/signoff_slack.tsv w]
puts $out "endpoint\tstartpoint\tslack_ps"
foreach end $ends {
  puts $out [format "%s\t%s\t%.3f" [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] [get_property $end slack]]
}
close $out
puts "hold: [llength $ends] endpoints"

# chosen endpoints, derated as signed off
set file [open [readable $::env(HOLD_ENDPOINTS)]]
set chosen {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend chosen [split $line \t]
  }
}
close $file
if {![llength $chosen]} {
  error "no endpoint in $::env(HOLD_ENDPOINTS)"
}
set pairs {}
set report $work/paths_derated.rpt
close [open $report w]
foreach row $chosen {
  lassign $row label endpoint
  set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $endpoint]]
  if {[llength $pin] != 1} {
    error "endpoint $endpoint not found"
  }
  set found [find_timing_paths -path_delay min -to $pin]
  if {[llength $found] != 1} {
    error "no hold path to $endpoint"
  }
  set start [get_property [lindex $found 0] startpoint]
  lappend pairs $label $start $pin
  set channel [open $report a]
  puts $channel "PATH $label [get_full_name $pin]"
  close $channel
  report_checks -path_delay min -from $start -to $pin -format full_clock_expanded -digits 3 -no_line_splits >> $report
}

# the same paths without derate
unset_timing_derate
set report $work/paths_plain.rpt
close [open $report w]
foreach {label start pin} $pairs {
  set channel [open $report a]
  puts $channel "PATH $label [get_full_name $pin]"
  close $channel
  report_checks -path_delay min -from $start -to $pin -format full_clock_expanded -digits 3 -no_line_splits >> $report
}
puts "paths: [expr {[llength $pairs] / 3}] endpoints reported"
