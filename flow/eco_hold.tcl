source [file dirname [info script]]/scripts/open.tcl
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

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_hold: no net $name after the insertion"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: $number delay cells, [llength [lsort -unique $nets]] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_hold.rpt
# A detailed route on the routed block can stop with DRT-1231 on a pin of a net that it was
# not given (run 19: a scan enable pin), as in the ECO: that net loses its wires too, and the
# route runs again. The pin's name is read from this session's log.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} 1 {incr attempt} {
  if {![catch {
    detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -or_seed 7 -verbose 1
  } message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco_hold: detailed route failed ($message), attempt $attempt"
  }
  set file [open $log_file]
  set pins [lsort -unique [regexp -all -inline -line {\[ERROR DRT-1231\] Pin \S+} [read $file]]]
  close $file
  set count 0
  foreach line $pins {
    set pin [lindex [split $line] end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      set pin [string map [list \\ {}] $pin]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "eco_hold: no cell for pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      puts "eco_hold: DRT-1231 on [$net getName], its wires are taken off and the route runs again"
      odb::dbWire_destroy $wire
      incr count
    }
  }
  if {$count == 0} {
    error "eco_hold: DRT-1231 but no net left to take the wires off"
  }
}
set file [open $reports/eco_hold_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco_hold: $markers markers after the route"
if {$markers > 0} {
  error "eco_hold: the route left $markers markers"
}
check_antennas -report_file $reports/antennas_eco_hold.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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
