source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/global_parasitics.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt
source $::env(FASTROUTE_TCL)
# The global router takes one layer range for the clock nets above the leaves, the trunks,
# H-tree and taps, and routes the leaf nets as signals. Given M4 to M7, run 10 put the
# trunk and H-tree mostly on M4 and M5 (the core_clk trunk 116 um on M4 and 54 um on M5),
# where the wide rule did not apply and M4 has 1.7 times the resistance of M6, and its
# extracted core_clk tree came 64 to 125 ps later than the estimate, which takes those
# nets at the rule's width on M6 and M7.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
source [file dirname [info script]]/scripts/mend_hold.tcl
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

# The gate that forms the test enable sits beside the scan ports, and run 11's root buffer
# at the centre of its loads took 548 ps of slew at SS from that gate across 210 um, so
# the wire gets repeaters.
proc cell_centre {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets test_en] -filter "direction == output"]]
set root_input [get_pins -of_objects $root_buffer -filter "direction == input"]
set driver [get_pins -of_objects [get_nets -of_objects $root_input] -filter "direction == output"]
lassign [cell_centre [get_full_name [get_cells -of_objects $driver]]] x0 y0
lassign [cell_centre [get_full_name $root_buffer]] x1 y1
set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set repeaters [expr {int($length / $::env(TEST_ENABLE_REPEAT))}]
for {set i 1} {$i <= $repeaters} {incr i} {
  set fraction [expr {double($i) / ($repeaters + 1)}]
  insert_buffer -buffer_cell $::env(TEST_ENABLE_BUFFER) -net [get_full_name [get_nets -of_objects $root_input]] \
    -load_pins $root_input \
    -location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]] \
    -buffer_name test_enable_repeater_$i -net_name test_enable_repeater_$i
}
puts "test enable root: [format %.1f $length] um from its gate, $repeaters repeaters"
detailed_placement

# routing
# The rows stop CORE_MARGIN short of the notch's edges, and in runs 11, 12 and 13 the one
# marker left by detailed routing was an M2 line end 13 nm from the notch's obstruction, on
# a net that ran down the 1.08 um channel between the upper arm's rows and the notch on the
# M3 track beside it (the ECO's new route of it brought the marker back 4 um lower). The
# channels along both inner edges of the notch hold only the rows' edge taps, which have
# no signal pins, so M2 and M3 are closed there before the first route. The pins on those
# edges are on M4 and M5 and cross the channels above them.
set core [l_shape core]
set die [l_shape die]
foreach layer_name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach {x0 y0 x1 y1} [list \
    [dict get $core notch_x] [dict get $core notch_y] [dict get $die notch_x] [dict get $die height] \
    [dict get $core notch_x] [dict get $core notch_y] [dict get $die width] [dict get $die notch_y]] {
    odb::dbObstruction_create $block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}
puts [format "notch channels closed on M2 and M3 from x %.3f and y %.3f" \
  [dict get $core notch_x] [dict get $core notch_y]]
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/congestion_grt.rpt
estimate_global_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair from routed wire lengths
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(GRT_SETUP_MARGIN) \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS)
write_db [file rootname $::env(STAGE_OUT)]_setup.odb

# hold before detailed routing
# Run 10 left hold to the ECO: 3,134 endpoints were 79 ps short here, and the ECO's 5,800
# delay cells on the routed database moved neighbours and took the wires off 16,000 nets,
# whose new route stopped with DRT-1231. repair_timing -hold took seconds a cell with the
# incremental global route, and so did each inserted cell (about 0.6 s) while the
# parasitics came from the global route. Each round reads hold and setup on the global
# route, then puts one delay cell in front of every short endpoint's pin at once, under an
# incremental route with placement parasitics (mend_hold, with the tree stage's margin),
# and the route is brought up to date before the next round. Cells put in before the
# incremental route started crashed the legalisation that followed (signal 11 in
# addDirtyNet). The ECO mends only what extraction still shows.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_grt_repair.rpt
for {set round 0} {$round < $::env(GRT_HOLD_ROUNDS)} {incr round} {
  estimate_global_parasitics
  if {[mend_hold 1 $::env(HOLD_MARGIN) hold_grt_$round incremental $::env(GRT_HOLD_SETUP_ROOM)] == 0} {
    break
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_grt_hold.rpt
}
check_placement -verbose

estimate_global_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "hold: [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max -1e-12]] endpoints short at global-route parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# setup slack of every register and macro input in func, for the shift-mode hold stage
set file [open [file rootname $::env(STAGE_OUT)]_func_setup.txt w]
set pins [all_registers -data_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
# a pin without a setup check in func, such as a synchronizer's first stage, is written
# with ample room
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    set slack 1e6
  }
  puts $file "[get_full_name $pin] $slack"
}
close $file

save_stage
