# clock arrival by stage on extracted wires, one corner a session
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_tree.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(TREE_SPEF)
set_propagated_clock [all_clocks]
unset_timing_derate
set report [open $::env(STAGE_OUT) w]
puts $report "corner $::env(CORNERS), parasitics [file tail $::env(TREE_SPEF)], no derate"

foreach domain {core_clk mac_clk cfg_clk} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock $domain -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [pin_arrival [iterm_name $iterm]]
    if {$arrival ne ""} {
      lappend arrivals [list [iterm_name $iterm] $arrival $iterm]
    }
  }
  if {[llength $arrivals] == 0} {
    error "tree_stages: no arrival in $domain"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set values [lmap entry $arrivals {lindex $entry 1}]
  puts $report [format "%s: %d sinks, %.1f to %.1f ps, median %.1f, first to 99th percentile %.1f to %.1f" \
    $domain [llength $values] [lindex $values 0] [lindex $values end] [percentile $values 0.5] \
    [percentile $values 0.01] [percentile $values 0.99]]
  foreach {label entry} [list median [lindex $arrivals [expr {[llength $arrivals] / 2}]] latest [lindex $arrivals end]] {
    set pin [lindex $entry 0]
    set iterm [lindex $entry 2]
    set path [clock_path $iterm]
    set stages [dict create "pins and mux" [lindex $path 0 1] trunk 0 distribution 0 gate 0 leaf 0]
    for {set i 1} {$i < [llength $path]} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] previous before
      lassign [lindex $path $i] current after
      set owner [expr {[file dirname $previous] eq [file dirname $current] ? $current : $previous}]
      if {![dict exists $stages [stage_of $owner]]} {
        dict set stages [stage_of $owner] 0
      }
      dict set stages [stage_of $owner] [expr {[dict get $stages [stage_of $owner]] + $after - $before}]
    }
    puts $report "  $label sink $pin at [format %.1f [lindex $entry 1]] ps"
    dict for {stage value} $stages {
      puts $report [format "    %-13s %6.1f ps" $stage $value]
    }
    foreach step $path {
      puts $report [format "      %8.1f  %s" [lindex $step 1] [lindex $step 0]]
    }
  }
}
close $report
