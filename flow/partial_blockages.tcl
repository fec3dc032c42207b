exec python3 $::env(FLOW_DIR)/floorplan.py --tcl $::env(OBJECTS_DIR)/floorplan.tcl
source $::env(OBJECTS_DIR)/floorplan.tcl

dict for {name density} $floorplan(partial_blockages) {
  create_blockage -region [dict get $floorplan(regions) $name] -max_density $density
}
