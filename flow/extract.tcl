# Parasitics of the routed database, in a session of its own.
# extract_parasitics drops the detailed router's patches from the block that it reads, so
# the ECO stage reads this SPEF and never extracts ahead of its edits.
source [file dirname [info script]]/scripts/open.tcl
set_thread_count $::env(ROUTE_CORES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)
