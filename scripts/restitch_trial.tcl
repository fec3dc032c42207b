foreach name {RESTITCH_ODB RESTITCH_SLOW_LIBS RESTITCH_FAST_LIBS BLOCK_SDC PLATFORM_DIR FLOW_DIR RESULTS_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}

# both corners, as the flow loads them after the tree
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(RESTITCH_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
if {![file isfile $::env(RESTITCH_ODB)]} {
  error "cannot read $::env(RESTITCH_ODB)"
}
read_db $::env(RESTITCH_ODB)
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# hold slack of every scan input at the fast corner
proc scan_hold {label} {
  set slacks {}
  foreach pin [get_pins */SI] {
    with_output_to_variable text {report_slack -scene fast -digits 3 $pin}
    if {![regexp {\) r ([-0-9.]+):\S+ f ([-0-9.]+):} $text -> rise fall]} {
      error "no hold slack read at [get_full_name $pin]: $text"
    }
    lappend slacks [expr {min($rise, $fall)}]
    lappend named [list [get_full_name $pin] [expr {min($rise, $fall)}]]
  }
  if {![llength $slacks]} {
    error "no scan inputs"
  }
  set below_margin 0
  set negative 0
  set negative_sum 0.0
  foreach slack $slacks {
    if {$slack < 10.0} {
      incr below_margin
    }
    if {$slack < 0.0} {
      incr negative
      set negative_sum [expr {$negative_sum + $slack}]
    }
  }
  utl::report [format "Scan input hold %s, fast corner: %d inputs, worst %.1f ps, %d below 10 ps,\
 %d below 0 ps, negative sum %.1f ps" $label [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
    $below_margin $negative $negative_sum]
  foreach entry [lrange [lsort -real -index 1 $named] 0 19] {
    utl::report [format "  %-90s %7.1f" {*}$entry]
  }
}

scan_hold before
source $::env(FLOW_DIR)/scan_restitch_1_2.tcl
scan_hold after

write_db $::env(RESULTS_DIR)/cibch_tx_restitched.odb
write_def $::env(RESULTS_DIR)/cibch_tx_restitched.def
write_verilog $::env(RESULTS_DIR)/cibch_tx_restitched.v
