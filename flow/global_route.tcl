source [file dirname [info script]]/scripts/open.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt
source $::env(FASTROUTE_TCL)
set reports $::env(BUILD)/reports

# routing
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/congestion_grt.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair from routed wire lengths
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS)

# Hold is not repaired here. With routed parasitics each inserted cell took seconds, and
# 5,434 endpoints were short, so hold waits for the extracted wires of the ECO stage.

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_grt_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "hold: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max -1e-12]] endpoints short at global-route parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

save_stage
