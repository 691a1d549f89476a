# Short endpoints get delay cells put in front of their pins, one round at a time, each
# cell driving that pin alone. An endpoint whose setup slack would not take another cell
# is left short and listed. An endpoint is short below margin, and its setup slack must
# be at least room, both in the SDC's unit (ps). Given the name of a global dict of setup
# slacks by pin, read in another mode's session, those are used in place of this
# session's, a pin that the dict lacks is left short, and each cell put in takes room off
# its pin's entry.
# Given "incremental", the cells go in under an incremental global route, with placement
# parasitics, and the caller ends that route if any cell went in. Returns the number of
# cells put in.
proc mend_hold {rounds {margin 0} {prefix hold_mend} {parasitics ""} {room ""} {setup_slacks ""}} {
  if {$room eq ""} {
    set room $::env(HOLD_SETUP_ROOM)
  }
  if {$setup_slacks ne ""} {
    upvar #0 $setup_slacks given
  }
  set hold_cell [get_lib_cells */$::env(HOLD_CELL)]
  unset_dont_use $hold_cell
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max [expr {$margin - 1e-12}]] {
      set name [get_full_name [get_property $path endpoint]]
      if {[string first / $name] < 0} {
        continue
      }
      lappend pins $name
    }
    set pins [lsort -unique $pins]
    puts "mend_hold round $round: [llength $pins] endpoints"
    if {[llength $pins] == 0} {
      break
    }
    # Setup slack is read for every pin before the first cell goes in, because a timing
    # query after each insertion took seconds with global-route parasitics.
    set chosen {}
    foreach name $pins {
      set pin [get_pins $name]
      if {$setup_slacks eq ""} {
        set setup [get_property $pin slack_max]
      } elseif {[dict exists $given $name]} {
        set setup [dict get $given $name]
      } else {
        puts "mend_hold: $name left short, no setup slack given"
        continue
      }
      if {$setup ne "" && $setup < $room} {
        puts "mend_hold: $name left short, setup slack $setup"
        continue
      }
      lappend chosen [list $pin [get_full_name [get_nets -of_objects $pin]]]
      if {$setup_slacks ne ""} {
        dict set given $name [expr {$setup - $room}]
      }
    }
    if {$parasitics eq "incremental" && [llength $chosen] > 0} {
      global_route -start_incremental
      estimate_parasitics -placement
    }
    set count 0
    foreach entry $chosen {
      lassign $entry pin net
      insert_buffer -buffer_cell $::env(HOLD_CELL) -net $net -load_pins $pin \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_${round}_$count
      incr count
    }
    incr total $count
  }
  set_dont_use $hold_cell
  return $total
}
