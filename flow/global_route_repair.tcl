source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/global_parasitics.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set reports $::env(BUILD)/reports

# setup after the hold cells
# Run 11's global-route stage ended at -259.1 ps of setup (TNS -1818.7 ps) after its hold
# rounds: the incremental routes of the nets that the hold cells disturbed took a net from
# the emit buffer to a template bank to 58 fF (436 ps), and hold cells went onto read
# select paths of the egress. Setup is repaired once more on the global route, keeping
# every buffer in place so that no hold cell is taken out.
estimate_global_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
# Run 11's setup repair here also sized three delay cells up to SLVT buffers, and one of
# them left a template bank's write data 31.8 ps short of hold at FF, so the delay cells
# are held for the setup repair. repair_design cannot run with them held, because it may
# need to buffer a net in front of one (RSZ-3006).
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold_(grt|mend)_[0-9_]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend hold_cells $inst
  }
}
puts "delay cells held: [llength $hold_cells]"
# should the held cells stop the repair as well, it runs again with them free
if {[catch {
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $::env(GRT_SETUP_MARGIN) \
    -max_iterations $::env(CTS_REPAIR_ITERATIONS)
} message]} {
  puts "setup repair with the delay cells held stopped: $message"
  foreach inst $hold_cells {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $::env(GRT_SETUP_MARGIN) \
    -max_iterations $::env(CTS_REPAIR_ITERATIONS)
}
foreach inst $hold_cells {
  $inst setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_grt_setup.rpt
check_placement -verbose

estimate_global_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "hold: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max -1e-12]] endpoints short at global-route parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

save_stage
