source [file dirname [info script]]/scripts/open.tcl
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# synthesis buffers
# ABC strings buffers in series to hold its fanout limit, ten deep on the worst core_clk paths.
# They go before placement and repair_design rebuilds trees from the placed loads. Only
# buffers that ABC named are taken, since remove_buffers with no list strips every buffer,
# the one that the divided clock is defined on too.
set abc_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]] && [regexp {(^|/)_\d+_$} [$inst getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
puts "removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# global placement
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# electrical repair and legal positions
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
global_connect
detailed_placement
check_placement -verbose

save_stage
