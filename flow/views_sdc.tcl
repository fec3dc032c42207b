set mode $::env(VIEW_MODE)

# slow libraries, for the constraints' cells and the port budgets
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_DIR)/cibch_tx.spef

# constraints as the block was signed off, driving cells included
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$::env(VIEW_SDC_NAME)_$mode.sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/cibch_tx_$mode.sdc
exit
