proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

foreach name {PATHS_LIBS PATHS_LAYOUT PATHS_SPEF PATHS_SDC PATHS_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set port pl_valid
set hold_names {^(hold[0-9]+|hold_.*|eco_hs_hold[0-9]+)$}

# slow corner, routed layout, its parasitics and the func constraints
foreach lib $::env(PATHS_LIBS) {
  read_liberty [readable $lib]
}
set_cmd_units -time ps -capacitance fF
set layout [readable $::env(PATHS_LAYOUT)]
read_db $layout
set spef [readable $::env(PATHS_SPEF)]
read_spef $spef
set ::clock_tree_built 1
read_sdc [readable $::env(PATHS_SDC)]
# The SPEF is read again because the SDC times the clock tree before it sets the port loads,
# and those loads are seen only once the parasitics are read anew.
read_spef $spef
set sta_gated_clock_checks_enabled 1

set block [ord::get_db_block]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "no connected port $port in $layout"
}

# Registers, clock gates and macros end a path: every cell with a clock pin, and every block.
proc ends_path {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# names as the timer prints them, without the database's escapes
proc plain {name} {
  string map {\\ {}} $name
}

# cells and endpoint pins in the fanout of a net, through every cell that does not end a path
proc fanout {net} {
  set cells [dict create]
  set ends [dict create]
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [plain [$bterm getName]] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[ends_path $inst]} {
        dict set ends [plain [$inst getName]]/[[$iterm getMTerm] getName] 1
        continue
      }
      if {[dict exists $cells [plain [$inst getName]]]} {
        continue
      }
      dict set cells [plain [$inst getName]] [list [[$inst getMaster] getName] $inst]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return [list $cells $ends]
}

lassign [fanout [$bterm getNet]] cone ends
if {![dict size $ends]} {
  error "$port reaches no endpoint"
}
set sequencer [llength [lsearch -all [dict keys $ends] u_sequencer.*]]

set report [open $::env(PATHS_REPORT) w]
puts $report "paths from $port, func mode, SS corner, setup"
puts $report "layout $layout"
puts $report "parasitics $spef"
puts $report "cone [dict size $cone] cells, [dict size $ends] endpoints, $sequencer in u_sequencer"

# hold buffers in the fanout, each with the endpoints that it reaches
set holds [dict filter $cone script {name cell} {regexp $hold_names $name}]
puts $report "hold buffers [dict size $holds]"
dict for {name cell} $holds {
  lassign $cell master inst
  set reached [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set reached [dict merge $reached [lindex [fanout [$iterm getNet]] 1]]
    }
  }
  puts $report "hold $name $master reaches [dict size $reached]"
  foreach end [lsort [dict keys $reached]] {
    puts $report "  end $end"
  }
}

# the worst setup path to every endpoint, with its cells
set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no setup path from $port"
}
set timed [dict create]
set worst_sequencer ""
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  dict set timed $end 1
  if {$worst_sequencer eq "" && [string match u_sequencer.* $end]} {
    set worst_sequencer [get_property $path endpoint]
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    lappend cells "[get_full_name $cell] [get_property $cell ref_name]"
  }
  puts $report [format "path %.1f %s cells %d" [get_property $path slack] $end [llength $cells]]
  foreach cell $cells {
    puts $report "  cell $cell"
  }
}
set untimed {}
foreach end [lsort [dict keys $ends]] {
  if {![dict exists $timed $end]} {
    lappend untimed $end
  }
}
puts $report "untimed [llength $untimed]"
foreach end $untimed {
  puts $report "  end $end"
}
close $report

# the worst path overall and the worst into the sequencer in full
report_checks -from [get_ports $port] -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(PATHS_REPORT)
if {$worst_sequencer ne ""} {
  report_checks -from [get_ports $port] -to $worst_sequencer -path_delay max -fields {slew cap fanout} \
    -digits 1 >> $::env(PATHS_REPORT)
}
puts "$port: [llength $paths] setup paths, [dict size $holds] hold buffers in the fanout, report $::env(PATHS_REPORT)"
