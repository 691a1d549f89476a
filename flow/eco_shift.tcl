source [file dirname [info script]]/scripts/open.tcl
set_thread_count $::env(ROUTE_CORES)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
# the scan flops' D inputs are timed in shift as in the global-route stage
unset_case_analysis [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -min -digits 1

# endpoints short of hold in shift, for the functional ECO session to mend
set file [open $::env(STAGE_OUT).tmp w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$::env(HOLD_MARGIN) - 1e-12}]] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string first / $name] < 0} {
    continue
  }
  puts $file "$name [get_property $path slack]"
  incr count
}
close $file
puts "eco_shift: $count endpoints short of hold in shift"
file rename -force $::env(STAGE_OUT).tmp $::env(STAGE_OUT)
