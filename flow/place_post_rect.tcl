# The west column's region keeps every other cell out of it, so it goes once the global placement
# has spread the pin registers, and the tree and the hold cells may then stand there.
set block [ord::get_db_block]
set column [$block findRegion west_column]
if {$column eq "NULL"} {
  error "the west column's region is missing after global placement"
}
odb::dbRegion_destroy $column
utl::report "West column region removed"

source $::env(FLOW_DIR)/place_post_1_4.tcl
