source [file dirname [info script]]/scripts/open.tcl
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set views [file dirname $::env(STAGE_OUT)]
set reports $views/timing
file mkdir $reports

# parasitics of the final layout
read_spef [file rootname $::env(STAGE_IN)].spef

# timing model, from the hand-off SDC
set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN_NICKNAME)_$mode.sdc
write_timing_model -library_name $::env(DESIGN_NICKNAME)_${mode}_$corner -cell_name $::env(DESIGN_NICKNAME) \
  $::env(STAGE_OUT).tmp

# port drivers of the block's own SDC, for the reports
set file [open $::env(VIEW_SDC)]
set drivers [regexp -all -inline -line {^set_driving_cell .*$} [read $file]]
close $file
foreach line $drivers {
  eval $line
}

# summary, setup and hold paths
set report $reports/${corner}_$mode.rpt
set file [open $report w]
puts $file "$corner $mode, [file tail $::env(STAGE_IN)] with [file tail [file rootname $::env(STAGE_IN)].spef]"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  puts $file [format "slack %s %s %s worst %.1f ps total %.1f ps endpoints %d" $corner $mode $check $worst $total $count]
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  puts $file [format "clock %s %s %s mean arrival %.1f ps" $corner $mode $name [mean_clock_arrival $name]]
}
# the FIFO pointer and entry crossings against their bound (constraints, mac_clk to core_clk)
if {$mode == "func"} {
  set crossing [find_timing_paths -from [get_clocks mac_clk] -to [get_clocks core_clk] -path_delay max]
  if {[llength $crossing] == 0} {
    error "no mac_clk to core_clk path found"
  }
  puts $file [format "slack %s %s mac_clk to core_clk worst %.1f ps" $corner $mode \
    [get_property [lindex $crossing 0] slack]]
}
close $file

# report_clock_latency adds the divider's source latency to cfg_clk's network latency, which
# already counts from the core_clk pin, so its cfg_clk total reads high; the means above don't
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
if {$mode == "func"} {
  report_checks -from [get_clocks mac_clk] -to [get_clocks core_clk] -path_delay max -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

file rename -force $::env(STAGE_OUT).tmp $::env(STAGE_OUT)
