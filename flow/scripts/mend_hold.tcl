# Short endpoints get delay cells put in front of their pins, one round at a time, each
# cell driving that pin alone. An endpoint whose setup slack would not take another cell
# is left short and listed. An endpoint is short below margin, in the SDC's unit (ps).
# Given "incremental", the cells go in under an incremental global route, with placement
# parasitics, and the caller ends that route if any cell went in. Returns the number of
# cells put in.
proc mend_hold {rounds {margin 0} {prefix hold_mend} {parasitics ""}} {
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
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $::env(HOLD_SETUP_ROOM)} {
        puts "mend_hold: $name left short, setup slack $setup"
        continue
      }
      lappend chosen [list $pin [get_full_name [get_nets -of_objects $pin]]]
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
