source [file dirname [info script]]/scripts/open.tcl
source [file dirname [info script]]/scripts/eco_route.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
set reports $::env(BUILD)/reports

# Hold at the fast corner with that corner alone loaded, as sign-off reads it
# The ECO reads hold with the slow and the fast corner in one session. There the ports'
# reference arrival, the mean clock arrival that the SDC takes, does not follow the fast
# corner alone: run 19's ECO read +4.2 ps, and sign-off read -0.6 ps at FF on 12 ingress
# inputs (s_axis_tuser to first_user). This stage reads the ECO's extraction with the fast
# corner only and the functional SDC, gives each endpoint below the margin a delay cell in
# front of its pin, and routes the touched nets again.
read_spef $::env(ECO_SPEF)
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]

proc hold_now {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set hold [hold_now]
puts "eco_hold: hold $hold ps at the fast corner alone"
# The script runs at the top level, where return is refused, so this path ends the session
# once the unchanged database is saved.
if {$hold >= $::env(ECO_HOLD_LIMIT)} {
  puts "eco_hold: no delay cell needed"
  save_stage
  exit 0
}

# endpoints below the margin, each a register or macro data pin
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_HOLD_MARGIN)] {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "eco_hold: %s from %s, %.1f ps" $endpoint [get_full_name [get_property $path startpoint]] \
    [get_property $path slack]]
  lappend endpoints $endpoint
}
set endpoints [lsort -unique $endpoints]
puts "eco_hold: [llength $endpoints] endpoints below $::env(ECO_HOLD_MARGIN) ps"
if {[llength $endpoints] == 0} {
  error "eco_hold: hold $hold ps but no endpoint found below the margin"
}

eco_edit_begin
set nets {}
set number 0
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  lappend nets [get_full_name [get_nets -of_objects $pin]]
  set name eco_hold_$number
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_CELL) -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # the tool may append a number to the names given, so the new net is read from the pin
  lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName]
  incr number
}
eco_edit_end eco_hold $nets
puts "eco_hold: $number delay cells, [llength [lsort -unique $nets]] nets routed again"
eco_route_touched eco_hold

# The database is saved ahead of extraction, because extract_parasitics drops the router's
# patches (run 19's first result, saved after it, failed sign-off's routing check with
# thousands of Min_Area and Corner_Spacing markers). The extraction then serves the report.
save_stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(STAGE_OUT)].spef
write_spef $spef
read_spef $spef
puts "eco_hold: hold [hold_now] ps and setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps at the fast corner after the route"
