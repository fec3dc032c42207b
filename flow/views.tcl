set corner [string tolower $::env(VIEW_CORNER)]

# libraries of one corner
# A session holds one corner only, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the level above.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_DIR)/cibch_tx.spef

# constraints without the driving cell, which would be counted into every arc of the view
set ::env(VIEW_NO_DRIVER) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$::env(VIEW_SDC_NAME)_func.sdc

# The SPEF is read again because loads set after it are timed wrongly until it is.
read_spef $::env(VIEW_DIR)/cibch_tx.spef

write_timing_model -library_name cibch_tx_$corner $::env(VIEW_DIR)/cibch_tx_$corner.lib
exit
