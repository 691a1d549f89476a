# Small edits on the routed block, shared by the stages after the ECO (clock_trim,
# eco_hold): the edits run between eco_edit_begin and eco_edit_end, and eco_route_touched
# routes the nets that they touched.

# Fillers out (the final stage places them again), the incremental global route opened, and every placed cell locked, so that
# the legalisation moves only new cells.
proc eco_edit_begin {} {
  remove_fillers
  global_route -start_incremental
  set ::eco_locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

# New cells legalised, the locked cells placed again, and the touched nets' wires taken off.
proc eco_edit_end {tag nets} {
  detailed_placement
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "$tag: no net $name after the edits"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The incremental global route closed, the detailed route, and fillers and supplies again.
# A detailed route on the routed block can stop with DRT-1231 on a pin of a net that it was
# not given (run 19: a scan enable pin), as in the ECO: that net loses its wires too, and the
# route runs again. The pin's name is read from this session's log. A marker left fails.
proc eco_route_touched {tag} {
  set reports $::env(BUILD)/reports
  global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} 1 {incr attempt} {
    if {![catch {
      detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
        -or_seed 7 -verbose 1
    } message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "$tag: detailed route failed ($message), attempt $attempt"
    }
    set file [open $log_file]
    set pins [lsort -unique [regexp -all -inline -line {\[ERROR DRT-1231\] Pin \S+} [read $file]]]
    close $file
    set count 0
    foreach line $pins {
      set pin [lindex [split $line] end]
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        set pin [string map [list \\ {}] $pin]
        set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      }
      if {$inst eq "NULL"} {
        error "$tag: no cell for pin $pin of DRT-1231"
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        puts "$tag: DRT-1231 on [$net getName], its wires are taken off and the route runs again"
        odb::dbWire_destroy $wire
        incr count
      }
    }
    if {$count == 0} {
      error "$tag: DRT-1231 but no net left to take the wires off"
    }
  }
  set file [open $reports/${tag}_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "$tag: $markers markers after the route"
  if {$markers > 0} {
    error "$tag: the route left $markers markers"
  }
  check_antennas -report_file $reports/antennas_$tag.rpt
  # no fillers here: the final stage places them in a session of its own
  global_connect
  check_placement -verbose
}

# Every signal net that is not prewired loses its wires and is routed again on its global
# route, as in the ECO, so that the route after the edits is a whole route. Clock, supply
# and prewired nets keep theirs, but for those named, whose wires the edits took off.
proc eco_unwire_signal_nets {tag} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "$tag: the wires of $count further signal nets are taken off, their global routes kept"
}
