source [file dirname [info script]]/scripts/open.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt
source $::env(FASTROUTE_TCL)
set reports $::env(BUILD)/reports

# tie cells and the test enable root
# Run 10 reached this stage with a TIELO driving 102 pins over 110 um (890 ps of slew) and
# the test enable's AND2x2 in the die's corner driving the eight first buffers of its tree
# across the die (850 ps). Both nets are constant under the flow's case analysis, so
# repair_design passes them by. Each tie pin gets its own cell beside it, and the test
# enable a strong buffer at the centre of its loads.
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
set test_enable [$block findNet test_en]
set loads [lmap iterm [$test_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
insert_buffer -buffer_cell $::env(TEST_ENABLE_ROOT_BUFFER) -net test_en \
  -location [list [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]] \
  -buffer_name test_enable_root -net_name test_enable_root
detailed_placement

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
