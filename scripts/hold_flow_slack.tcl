proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

foreach name {HOLD_SLOW_LIBS HOLD_FAST_LIBS HOLD_GRT_ODB HOLD_GRT_SDC HOLD_PLATFORM HOLD_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}

# both corners, as the global route stage loads them
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow [readable $lib]
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast [readable $lib]
}
set_cmd_units -time ps -capacitance fF

# the stage database, its own constraints and global route parasitics
read_db [readable $::env(HOLD_GRT_ODB)]
read_sdc [readable $::env(HOLD_GRT_SDC)]
source [readable $::env(HOLD_PLATFORM)/setRC.tcl]
estimate_parasitics -global_routing

# worst hold path of every endpoint at the fast corner
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] < 1000} {
  error "only [llength $ends] hold endpoints found"
}
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps"
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  puts $out [format "%s\t%s\t%.3f" $pin $start [get_property $end slack]]
}
close $out
puts "flow hold: [llength $ends] endpoints"
report_worst_slack -min -digits 2
