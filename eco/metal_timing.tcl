set_thread_count $::env(METAL_THREADS)

# libraries of the flow's two corners
define_corners slow fast
foreach library $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $library
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach regfile {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$regfile.lef
}
read_def $::env(METAL_DEF)
if {[info exists ::env(METAL_ODB_OUT)]} {
  write_db $::env(METAL_ODB_OUT)
  write_verilog $::env(METAL_VERILOG_OUT)
}

set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(BLOCK_SDC)

extract_parasitics -ext_model_file $::env(METAL_RC_RULES)
write_spef $::env(METAL_REPORT).spef
read_spef -corner slow $::env(METAL_REPORT).spef
read_spef -corner fast $::env(METAL_REPORT).spef

# worst setup at the slow corner and hold at the fast one through each pin
# A pin marked "setup" is a crossing's first stage, whose hold is a false path.
set pins {}
set setup_only [dict create]
set file [open $::env(METAL_PINS)]
foreach line [split [read $file] \n] {
  lassign [split [string trim $line] \t] pin mark
  if {$pin ne ""} {
    lappend pins $pin
    dict set setup_only $pin [expr {$mark eq "setup"}]
  }
}
close $file

set summary [open $::env(METAL_REPORT) w]
puts $summary "pin\tsetup_ps\thold_ps"
sta::redirect_file_begin $::env(METAL_REPORT).paths
foreach pin $pins {
  set slack {}
  foreach corner {slow fast} delay {max min} {
    if {$delay eq "min" && [dict get $setup_only $pin]} {
      lappend slack -
      continue
    }
    set path [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
    if {[llength $path] == 0} {
      error "no path through $pin"
    }
    lappend slack [format %.1f [get_property [lindex $path 0] slack]]
    puts "$pin, $delay at $corner"
    report_checks -through [get_pins $pin] -path_delay $delay -corner $corner -format full_clock_expanded \
      -fields {slew cap} -digits 1
  }
  puts $summary "$pin\t[join $slack \t]"
}
sta::redirect_file_end
close $summary
