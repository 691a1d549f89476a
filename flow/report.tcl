source [file dirname [info script]]/scripts/open.tcl
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set reports $::env(BUILD)/reports
set report [open $reports/place.rpt.tmp w]

# worst setup slack and total negative slack per clock at the slow corner
# An endpoint can head paths in more than one group (its clock's and an exception's), so
# each endpoint counts once, at its worst.
foreach clock {core_clk mac_clk cfg_clk} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 1e9 -to [get_clocks $clock]] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoints $endpoint] || $slack < [lindex [dict get $endpoints $endpoint] 0]} {
      dict set endpoints $endpoint [list $slack [get_property $path startpoint]]
    }
  }
  set ranked [lsort -real -index 1 [lmap {endpoint entry} $endpoints {list $endpoint {*}$entry}]]
  set total 0.0
  foreach entry $ranked {
    if {[lindex $entry 1] < 0} {
      set total [expr {$total + [lindex $entry 1]}]
    }
  }
  puts $report [format "setup %-9s wns %8.1f ps  tns %10.1f ps" $clock [lindex $ranked 0 1] $total]

  set worst [open $reports/worst_$clock.rpt w]
  foreach entry [lrange $ranked 0 19] {
    lassign $entry endpoint slack startpoint
    puts $worst [format "%8.1f %s from %s" $slack $endpoint [get_full_name $startpoint]]
  }
  close $worst
  lassign [lindex $ranked 0] endpoint slack startpoint
  report_checks -path_delay max -corner slow -from $startpoint -to [get_pins $endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/worst_$clock.rpt
}
set hold [sta::worst_slack_cmd min]
puts $report [format "hold  worst %.1f ps (fast and slow corners, ideal clocks)" [expr {[sta::time_sta_ui $hold]}]]

# utilization over the L
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
      incr taps
    } else {
      incr cells
    }
  }
}
set shape [l_shape]
dict with shape {}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts $report [format "cells %d and %d taps, standard cell area %.1f um2, macro area %.1f um2" \
  $cells $taps $cell_area $macro_area]
puts $report [format "utilization over the L %.1f%% (%.3f x %.3f um, L area %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $width $height $l_area]

# congestion estimate by global routing
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file $reports/congestion.rpt
close $report

# picture
source [file dirname [info script]]/scripts/shapes.tcl
write_shapes $reports/place.shapes
exec $::env(PYTHON_EXE) [file dirname [info script]]/scripts/layout_png.py $reports/place.shapes \
  $reports/place.png 1000

file rename -force $reports/place.rpt.tmp $reports/place.rpt
puts [exec cat $reports/place.rpt]
