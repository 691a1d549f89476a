source [file dirname [info script]]/scripts/open.tcl
set_thread_count $::env(ROUTE_CORES)
source [file dirname [info script]]/scripts/mend_hold.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set reports $::env(BUILD)/reports

# parasitics of the routed wires
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(BUILD)/eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# antennas on the routed wires, a diode and a new route a round
proc mend_antennas {} {
  set reports $::env(BUILD)/reports
  remove_fillers
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
    set count [check_antennas -report_file $reports/antennas_eco_$round.rpt]
    puts "mend_antennas round $round: $count nets"
    if {$count == 0} {
      break
    }
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -or_seed 7 -verbose 1
  }
  check_antennas -report_file $reports/antennas_eco.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# parasitics of the routed database, extracted in a session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock nets with Rect Only markers
# The router could not draw the joins of the double-width rule on M5 within the layer's
# rectangle-only rule (run 10: 64 markers on 15 trunk, H-tree and tap nets, unchanged
# over its last passes). Those nets lose the rule and are routed again at default width.
set rect_nets [dict create]
set file [open $reports/route_drc.rpt]
set type ""
foreach line [split [read $file] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    continue
  }
  if {$type eq "Rect Only" && [regexp {srcs: net:(\S+)} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name from the route's DRC report"
    }
    dict set rect_nets $name $net
  }
}
close $file
puts "eco: [dict size $rect_nets] clock nets with Rect Only markers"

# endpoints short of hold in shift, from a session of that mode
set shift_short {}
set file [open $::env(ECO_SHIFT_HOLD)]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lappend shift_short $line
}
close $file
puts "eco: [llength $shift_short] endpoints short of hold in shift"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0 && $hold >= 0 && [dict size $rect_nets] == 0 && [llength $shift_short] == 0 || !$::env(ECO_REPAIR)} {
  puts "eco: no repair, setup $setup, hold $hold, repair enabled $::env(ECO_REPAIR)"
  # extraction dropped the router's patches, so the routed database goes on as it was read
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  exit
}

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# repair on extracted parasitics
# Setup repair on run 8's routed database stopped at its first move with RSZ-0074 (the
# resizer found an incomplete global route for a net), so a failed setup repair is reported
# and hold is mended all the same. Any other failure leaves the routed database as it was.
# The rule is cleared before the incremental global route starts, because clearing it
# under that route's callbacks crashed OpenROAD (signal 11 in setNonDefaultRule).
dict for {name net} $rect_nets {
  $net setNonDefaultRule NULL
}
remove_fillers
set started [clock seconds]
if {[catch {
  global_route -start_incremental
  # delay cells stay as they are through the setup repair
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold_(grt|mend)_[0-9_]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend hold_cells $inst
    }
  }
  if {$setup < 0 && [catch {
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0 \
      -max_iterations $::env(ECO_SETUP_ITERATIONS)
  } message]} {
    puts "eco: SETUP REPAIR FAILED: $message"
  }
  foreach inst $hold_cells {
    $inst setDoNotTouch 0
  }
  # Hold repair with incremental routing took seconds a cell at global route, so the short
  # endpoints get delay cells straight in front of their pins, a round at a time. The
  # margin covers the typical corner, which the session does not load.
  # functional setup slack of the shift-short pins, before any delay cell goes in
  set shift_entries {}
  foreach entry $shift_short {
    lassign $entry name slack
    set pin [get_pins $name]
    lappend shift_entries [list $name $slack [get_property $pin slack_max]]
  }
  mend_hold $::env(ECO_HOLD_ROUNDS) $::env(HOLD_MARGIN)
  # Each shift-short endpoint gets as many delay cells as its shortfall asks for at the
  # fast corner, where one is about ECO_SHIFT_CELL_DELAY, if its functional setup slack
  # leaves room for one more than that.
  set hold_cell [get_lib_cells */$::env(HOLD_CELL)]
  unset_dont_use $hold_cell
  set shift_cells 0
  foreach entry $shift_entries {
    lassign $entry name slack setup
    set count [expr {int(ceil(($::env(HOLD_MARGIN) - $slack) / $::env(ECO_SHIFT_CELL_DELAY)))}]
    if {$setup ne "" && $setup < $::env(HOLD_SETUP_ROOM) * ($count + 1)} {
      puts "eco: $name left short in shift ($slack ps), setup slack $setup"
      continue
    }
    set pin [get_pins $name]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(HOLD_CELL) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -buffer_name hold_mend_2${i}_$shift_cells -net_name hold_mend_2${i}_$shift_cells
    }
    incr shift_cells
  }
  set_dont_use $hold_cell
  puts "eco: $shift_cells shift-short endpoints given delay cells"
  # Only new and resized cells move. In run 12 the legalisation moved neighbours too, and
  # the new route of their nets took 40 long nets more than 10 fF higher.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
} message]} {
  puts "eco: REPAIR FAILED after [expr {[clock seconds] - $started}] s: $message"
  puts "eco: the routed database goes on unrepaired"
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  exit
}
puts "eco: repair took [expr {[clock seconds] - $started}] s"

# Wires of every net on a new, moved or resized cell are taken off, so that the router
# connects them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $rect_nets {
  dict set touched $name $net
}
puts "eco: rerouting [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
# The ECO route of run 10 stopped in its third pass with DRT-1231 on a flop's D pin whose
# net it had not been given. Such a net loses its wires too, and the route runs again; the
# pin's name is read from this session's log, since the error carries only its code.
set log_file ""
if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}
for {set attempt 1} 1 {incr attempt} {
  if {![catch {
    detailed_route -output_drc $reports/eco_drc.rpt \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -or_seed 7 -verbose 1
  } message]} {
    break
  }
  set pins {}
  if {[string match *DRT-1231* $message] && $attempt < $::env(ECO_ROUTE_ATTEMPTS) && [file readable $log_file]} {
    set file [open $log_file]
    foreach line [split [read $file] \n] {
      if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $file
  }
  set nets {}
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0} {
    error "eco: detailed route failed ($message), attempt $attempt"
  }
  foreach net $nets {
    puts "eco: DRT-1231 on [$net getName], its wires are taken off and the route runs again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
mend_antennas
check_placement -verbose
save_stage

extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
