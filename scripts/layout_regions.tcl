foreach name {FLOW_DIR REGION_LAYOUT REGION_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
if {![file isfile $::env(REGION_LAYOUT)]} {
  error "cannot read $::env(REGION_LAYOUT)"
}
read_db $::env(REGION_LAYOUT)

# fill is no cell of the design
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "regions: $removed fill cells left out"

# the same regions and report as the flow's global route stage, without its congestion
set figures [file rootname $::env(REGION_REPORT)]_floorplan.tcl
exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $figures
source $figures
source $::env(FLOW_DIR)/region_report.tcl
set whole [dict create block [list 0 0 $floorplan(width) $floorplan(height)]]
region_report $::env(REGION_REPORT) [dict merge $whole $floorplan(regions)] $floorplan(bin) ""
puts "regions: report $::env(REGION_REPORT)"
