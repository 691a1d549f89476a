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
  if {![info exists ::extract_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner X
  }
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

# A short endpoint gets its delay cell at the input pin of its shortest path with the most
# setup slack, if that leaves room. On run 13's global route the 24 short endpoints (the
# scheduler's expired flags, from the cfg_clk age limit, and a template bank's write data)
# had 57 to 98 ps at their own pins but each a pin with 630 ps or more further up. Paths
# are read whole before any slack query, which would free them.
proc mend_hold_upstream {rounds margin} {
  set hold_cell [get_lib_cells */$::env(HOLD_CELL)]
  unset_dont_use $hold_cell
  for {set round 0} {$round < $rounds} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max [expr {$margin - 1e-12}]] {
      set names {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "input" && [string first / $name] >= 0} {
          lappend names $name
        }
      }
      lappend paths [list [get_full_name [get_property $path endpoint]] $names]
    }
    puts "mend_hold_upstream round $round: [llength $paths] endpoints"
    set chosen [dict create]
    foreach entry $paths {
      lassign $entry endpoint names
      set best ""
      set best_slack ""
      foreach name $names {
        set slack [get_property [get_pins $name] slack_max]
        if {$slack ne "" && ($best eq "" || $slack > $best_slack)} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best eq "" || $best_slack < $::env(HOLD_SETUP_ROOM)} {
        puts "mend_hold_upstream: $endpoint left short, best setup slack $best_slack"
        continue
      }
      dict set chosen $best $endpoint
    }
    if {[dict size $chosen] == 0} {
      break
    }
    set count 0
    dict for {name endpoint} $chosen {
      set pin [get_pins $name]
      insert_buffer -buffer_cell $::env(HOLD_CELL) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -buffer_name hold_mend_3${round}_$count -net_name hold_mend_3${round}_$count
      incr count
    }
    puts "mend_hold_upstream round $round: $count delay cells"
  }
  set_dont_use $hold_cell
}

# Keep-outs around the prewired cells while the ECO's new cells are legalised. The prewire
# stage's wires are fixed and come down to these cells' pins; in run 17, 36 of the ECO
# route's 87 markers lay within 8 um of the mac_clk root buffers, and the nets of two delay
# cells placed within 3 um of them were shorted there. The keep-outs are hard placement
# blockages of the halo around each such cell, clipped to the core, and they are removed
# again after the legalisation.
proc prewire_keepouts {halo} {
  set block [ord::get_db_block]
  set keepouts {}
  if {$halo <= 0} {
    return $keepouts
  }
  set margin [ord::microns_to_dbu $halo]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
      [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
  }
  return $keepouts
}

# Only new and resized cells move. In run 12 the legalisation moved neighbours too, and
# the new route of their nets took 40 long nets more than 10 fF higher. The keep-outs
# around the prewired cells stand only through the legalisation.
proc legalise_new_cells {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set keepouts [prewire_keepouts $::env(ECO_PREWIRE_HALO)]
  puts "eco: [llength $keepouts] keep-outs of $::env(ECO_PREWIRE_HALO) um around prewired cells"
  set failed [catch {detailed_placement} message]
  foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
  }
  if {$failed} {
    puts "eco: LEGALISATION WITH KEEP-OUTS FAILED ($message), legalised again without them"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# cells as they stand: location and master by name
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# non-supply nets on cells that are new, moved or resized since the states given
proc touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $touched
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# parasitics of the routed database, extracted in a session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets in the markers that the route left
# The router could not draw the joins of the double-width rule on M5 within the layer's
# rectangle-only rule (run 10: 64 markers on 15 trunk, H-tree and tap nets, unchanged
# over its last passes). Those nets lose the rule. Every signal net in a marker is routed
# again, as runs 11 and 12 each ended with one M2 line end too close to the notch.
set marker_nets [dict create]
set rect_nets [dict create]
set file [open $reports/route_drc.rpt]
set type ""
foreach line [split [read $file] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    continue
  }
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name from the route's DRC report"
    }
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" && $type ne "Rect Only"} {
      continue
    }
    dict set marker_nets $name $net
    if {$type eq "Rect Only"} {
      dict set rect_nets $name $net
    }
  }
}
close $file
puts "eco: [dict size $marker_nets] nets in markers, [dict size $rect_nets] with Rect Only markers"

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
set setup_before $setup
set repair [expr {$::env(ECO_REPAIR) && ($setup < 0 || $hold < 0 || [llength $shift_short] > 0)}]
if {!$repair && [dict size $marker_nets] == 0} {
  puts "eco: no repair, setup $setup, hold $hold, repair enabled $::env(ECO_REPAIR)"
  # extraction dropped the router's patches, so the routed database goes on as it was read
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  exit
}

# cells as routed
set before [cell_states]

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
global_route -start_incremental
if {$repair && [catch {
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
  # Each short endpoint gets a delay cell at the input pin of its shortest path with the
  # most setup slack. In run 13 cells straight in front of a template bank's pins took 94 to
  # 122 ps at SS, more than the room asked for, and setup ended 10.7 ps short. The margin
  # covers the typical corner, which the session does not load.
  # The shift-short pins' shortfall is taken as reduced by what the functional cells gained
  # on the same data path, and their setup slack is read after those cells went in. In run
  # 13 a bank's address pin took a cell in each mode on a slack read before both and ended
  # 17.6 ps short of setup.
  set hold_before [dict create]
  foreach entry $shift_short {
    set name [lindex $entry 0]
    dict set hold_before $name [get_property [get_pins $name] slack_min]
  }
  mend_hold_upstream $::env(ECO_HOLD_ROUNDS) $::env(HOLD_MARGIN)
  set shift_entries {}
  foreach entry $shift_short {
    lassign $entry name slack
    set pin [get_pins $name]
    set now [get_property $pin slack_min]
    set was [dict get $hold_before $name]
    if {[string is double -strict $now] && [string is double -strict $was] && $now < 1e6 && $was < 1e6} {
      set slack [expr {$slack + max($now - $was, 0.0)}]
    }
    if {$slack >= $::env(HOLD_MARGIN)} {
      continue
    }
    lappend shift_entries [list $name $slack [get_property $pin slack_max]]
  }
  # Each shift-short endpoint gets as many delay cells as its shortfall asks for at the
  # fast corner, where one is about ECO_SHIFT_CELL_DELAY, if its functional setup slack
  # leaves room for them and the setup margin. A macro pin needs room for one cell more,
  # because a delay cell driving one took up to 122 ps at SS in run 13.
  set hold_cell [get_lib_cells */$::env(HOLD_CELL)]
  unset_dont_use $hold_cell
  set shift_cells 0
  foreach entry $shift_entries {
    lassign $entry name slack setup
    set pin [get_pins $name]
    set count [expr {int(ceil(($::env(HOLD_MARGIN) - $slack) / $::env(ECO_SHIFT_CELL_DELAY)))}]
    set room [expr {$::env(HOLD_SETUP_ROOM) * $count + $::env(SETUP_MARGIN)}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set room [expr {$::env(HOLD_SETUP_ROOM) * ($count + 1)}]
    }
    if {$setup ne "" && $setup < $room} {
      puts "eco: $name left short in shift ($slack ps), setup slack $setup"
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(HOLD_CELL) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -buffer_name hold_mend_2${i}_$shift_cells -net_name hold_mend_2${i}_$shift_cells
    }
    incr shift_cells
  }
  set_dont_use $hold_cell
  puts "eco: $shift_cells shift-short endpoints given delay cells"

  # test enable root
  # The root buffer drives the first level of the test enable tree across the die, and in
  # run 13 eleven of those buffers' inputs had up to 424 ps of slew at SS, which repair
  # passes by because the net is constant under case analysis. Its loads are split by
  # place into parts, each behind a buffer of the root's kind at the part's centre.
  set parts [list [lmap iterm [[$block findNet test_en] getITerms] {
    expr {[$iterm isInputSignal] ? [list [iterm_name $iterm] {*}[iterm_xy $iterm]] : [continue]}
  }]]
  while {[llength $parts] < $::env(TEST_ENABLE_ROOT_PARTS)} {
    set halves {}
    foreach part $parts {
      set xs [lmap load $part {lindex $load 1}]
      set ys [lmap load $part {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set part [lsort -real -index $axis $part]
      set half [expr {[llength $part] / 2}]
      lappend halves [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
    }
    set parts $halves
  }
  set index 0
  foreach part $parts {
    if {[llength $part] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    set pins [get_pins [lmap load $part {lindex $load 0}]]
    insert_buffer -buffer_cell $::env(TEST_ENABLE_ROOT_BUFFER) \
      -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
      -location [list $x $y] -buffer_name test_enable_root_part[incr index] \
      -net_name test_enable_root_part$index
  }
  puts "eco: test enable root split into $index parts"
  legalise_new_cells $before
} message]} {
  puts "eco: REPAIR FAILED after [expr {[clock seconds] - $started}] s: $message"
  puts "eco: the routed database goes on unrepaired"
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  exit
}
puts "eco: repair took [expr {[clock seconds] - $started}] s"

# Wires of every net on a new, moved or resized cell are taken off, so that the router
# connects them again.
set touched [touched_nets $before]
dict for {name net} $marker_nets {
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
# Every other signal net loses its wires too and is routed again on its global route, as
# in the main route, which ended without a marker in runs 16 and 17. Routing only the
# touched nets and the main route's markers left 68 markers in run 16 and 87 in run 17,
# which rounds of rerouting their nets did not remove. Clock, supply and prewired nets
# keep their wires, so the tree's routes do not change.
if {$::env(ECO_ROUTE_ALL)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: the wires of $count further signal nets are taken off, their global routes kept"
}
# The ECO route of run 10 stopped in its third pass with DRT-1231 on a flop's D pin whose
# net it had not been given. Such a net loses its wires too, and the route runs again; the
# pin's name is read from this session's log, since the error carries only its code.
set ::eco_log_file ""
if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
  set ::eco_log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}
proc route_eco {iterations} {
  set block [ord::get_db_block]
  set log_file $::eco_log_file
  for {set attempt 1} 1 {incr attempt} {
    if {![catch {
      detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt \
        -droute_end_iter $iterations -or_seed 7 -verbose 1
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
}
route_eco $::env(ECO_ROUTE_ITERATIONS)
# Markers that the route left: their nets lose their wires and are routed again, a round at
# a time. Run 16's ECO route ended at 68 markers (69, 69, 68, 68 over its last passes); the
# same steps on that database, outside the flow, went 534, 25, 10, 0 and left no antenna
# violation. Prewired trunk nets (dont_touch) and supply nets keep their wires.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    error "eco: no DRC report $report from the route"
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name from the route's DRC report"
      }
      if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      dict set nets $name $net
    }
  }
  close $file
  return $nets
}
proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set round 1} {$round <= $::env(ECO_MEND_ROUNDS)} {incr round} {
  set count [count_markers $reports/eco_drc.rpt]
  if {$count == 0} {
    break
  }
  set nets [marker_nets $reports/eco_drc.rpt]
  puts "eco: mend round $round, $count markers, [dict size $nets] nets lose their wires"
  if {[dict size $nets] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_mend_$round.rpt
  route_eco $::env(ECO_MEND_ITERATIONS)
}
puts "eco: [count_markers $reports/eco_drc.rpt] markers after the route"
mend_antennas
check_placement -verbose
save_stage

extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold after the whole route
# The whole route changes every signal net's parasitics a little, so hold is read again on
# the ECO's own extraction. If an endpoint is then short of the limit given, the endpoints
# below the margin get delay cells as in the repair above (functional mode only, since the
# session loads only that mode), and their nets an incremental route.
proc mend_hold_after_route {limit margin} {
  set block [ord::get_db_block]
  set reports $::env(BUILD)/reports
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold >= $limit} {
    puts "eco: hold $hold ps after the route, no further delay cells"
    return 0
  }
  puts "eco: hold $hold ps after the route, endpoints below $margin ps get delay cells"
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  mend_hold_upstream $::env(ECO_HOLD_ROUNDS) $margin
  legalise_new_cells $before
  set touched [touched_nets $before]
  puts "eco: rerouting [dict size $touched] nets after the second hold repair"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
  route_eco $::env(ECO_ROUTE_ITERATIONS)
  puts "eco: [count_markers $reports/eco_drc.rpt] markers after the second hold repair's route"
  return 1
}
if {[mend_hold_after_route $::env(ECO_ROUTE_HOLD_LIMIT) $::env(ECO_ROUTE_HOLD_MARGIN)]} {
  mend_antennas
  check_placement -verbose
  save_stage
  extract
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The ECO's new route can cost setup on nets that it did not mean to change (run 12: 40
# long nets), so a result that misses setup by more than the routed database did is
# dropped.
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_after < 0 && $setup_after < $setup_before} {
  file copy -force $::env(STAGE_OUT) [file rootname $::env(STAGE_OUT)]_dropped.odb
  puts "eco: setup $setup_after after the ECO against $setup_before before, the routed database goes on unrepaired"
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
}
