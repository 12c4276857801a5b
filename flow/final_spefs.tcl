source $::env(BELUGA_FLOW)/corner_parasitics.tcl
beluga_write_corner_spefs $::env(RESULTS_DIR)/6_final
