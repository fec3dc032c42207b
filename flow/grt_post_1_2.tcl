# port budgets from the tree as it now stands
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# setup, then hold, on the global routes
source $::env(FLOW_DIR)/hold_1_2.tcl
set ::hold_parasitics {-global_routing}

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
report_hold_cells "Before hold repair"
repair_hold_1_2
report_hold_cells "After hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

set timing $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing

# density, pin density and overflow by region after the repairs
# A congestion report older than this stage's input is left from an earlier run and is not read.
exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/region_report.tcl
set congestion $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
if {[file exists $congestion] && [file mtime $congestion] < [file mtime $::env(RESULTS_DIR)/4_cts.odb]} {
  set congestion ""
}
set whole [dict create block [list 0 0 $floorplan(width) $floorplan(height)]]
region_report $::env(REPORTS_DIR)/5_global_route_regions.rpt [dict merge $whole $floorplan(regions)] \
  $floorplan(bin) $congestion
