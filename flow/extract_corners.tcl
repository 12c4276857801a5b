# Extraction runs in a session of its own, because extract_parasitics drops the router's patches from
# the database that it reads.
source $::env(BELUGA_FLOW)/corner_parasitics.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_PREFIX).spef
beluga_write_corner_spefs $::env(EXTRACT_PREFIX)
