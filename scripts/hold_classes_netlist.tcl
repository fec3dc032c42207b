foreach name {HOLD_STAGE_ODB HOLD_NETLIST} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set odb $::env(HOLD_STAGE_ODB)
if {![file isfile $odb] || ![file readable $odb]} {
  error "cannot read $odb"
}

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$odb holds no block"
}

# ports and connected instances, as the hold report reads them
set out [open $::env(HOLD_NETLIST) w]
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
puts "netlist: $instances connected instances of [llength [$block getInsts]]"
