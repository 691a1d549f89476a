source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/global_parasitics.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
# With scan_en held at 1, OpenSTA drops the scan flops' D inputs, which sign-off times in
# shift all the same (run 11: 1,215 header FIFO to P0 endpoints short at FF), so the enable
# is left free here as in the functional session.
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
source [file dirname [info script]]/scripts/mend_hold.tcl
set reports $::env(BUILD)/reports

# hold in shift mode
# The functional session leaves the crossings between core_clk, mac_clk and cfg_clk
# without a hold check, but in shift mode one scan_clk launches and captures them. Run
# 11's sign-off read header FIFO to P0 paths 46 ps short at FF in shift, and the read
# pointer's synchronizer 40 ps short. This session holds the shift mode alone, and a delay
# cell goes in only where the functional setup slack, written by the global-route stage,
# leaves room for it.
set func_setup [dict create]
set file [open [file rootname $::env(STAGE_IN)]_func_setup.txt]
while {[gets $file line] >= 0} {
  dict set func_setup [lindex $line 0] [lindex $line 1]
}
close $file
puts "functional setup slack read for [dict size $func_setup] pins"

estimate_global_parasitics
report_worst_slack -min -digits 1
# the cells are numbered from round 10 on, apart from the functional rounds
for {set round 10} {$round < 10 + $::env(GRT_HOLD_ROUNDS)} {incr round} {
  estimate_global_parasitics
  if {[mend_hold 1 $::env(HOLD_MARGIN) hold_grt_$round incremental $::env(GRT_HOLD_SETUP_ROOM) \
         func_setup] == 0} {
    break
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_grt_shift.rpt
}
check_placement -verbose

estimate_global_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "hold in shift: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max -1e-12]] endpoints short at global-route parasitics"

save_stage
