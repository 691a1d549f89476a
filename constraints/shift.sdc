if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# the flow sources this file again once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode hands every clock mux to scan_clk, so the functional clocks are not timed here,
# and scan_en selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros with a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# tester pins, scan_clk
# The tester drives and strobes every pin, functional ones too, half a scan_clk cycle from
# the edge with 1 ns of its own and the top's skew.
set tester [at_mean_arrival scan_clk]
set tester_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk mac_clk scan_clk scan_mode scan_en core_rst_n mac_rst_n cfg_rst_n}} {
        lappend tester_inputs $port
    }
}
set_input_delay {*}$tester -max 6000 $tester_inputs
set_input_delay {*}$tester -min 4000 $tester_inputs
set_output_delay {*}$tester -max 6000 [all_outputs]
set_output_delay {*}$tester -min 4000 [all_outputs]

# resets
set resets [get_ports {core_rst_n mac_rst_n cfg_rst_n}]

# The raw resets are asynchronous and reach only the asynchronous set of the first two
# stages of their synchronizers, which are outside the chains. The bound is the one of the
# functional mode, and hold is not checked because the release is taken again on the clock.
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets
