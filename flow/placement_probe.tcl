exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/region_report.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# global route with the flow's layer adjustments, as a probe of the congestion
source $::env(FLOW_DIR)/fastroute.tcl
set congestion $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion

set whole [dict create block [list 0 0 $floorplan(width) $floorplan(height)]]
region_report $::env(REPORTS_DIR)/3_place_regions.rpt [dict merge $whole $floorplan(regions) $floorplan(channels)] \
  $floorplan(bin) $congestion
