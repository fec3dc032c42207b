# The west column's and the channels' regions keep every other cell out of them, so they go once
# the global placement has spread their registers, and the tree and the hold cells may then stand
# there. The payload's port buffers stay where the global placement left them, beside the column:
# moved to their pin registers they put the column 0.8 points over the block after global route
# (run P8).
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  set name [$region getName]
  if {$name eq "west_column" || [string match channel_* $name]} {
    odb::dbRegion_destroy $region
    incr removed
  }
}
if {$removed != 9} {
  error "removed $removed regions after global placement, the column's and eight channels' expected"
}
utl::report "Regions of the west column and the channels removed"

source $::env(FLOW_DIR)/place_post_1_4.tcl
