if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# cfg_clk is defined on the clock buffer after the divider flop, not on the flop's own
# output, because the tree builder stops on a generated clock at a register output.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_cfg_divider/u_buffer/Y]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# mac_clk
create_clock -name mac_clk -period 1280 [get_ports mac_clk]
set_clock_uncertainty -setup 38.4 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# the flow sources this file again once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode selects the functional clock at every clock mux and scan_en the data input of
# every scan flop.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only scan inputs, which scan_en deselects here.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# ingress, mac_clk
set mac_outside [at_mean_arrival mac_clk]
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$mac_outside -max 580 $ingress_inputs
set_input_delay {*}$mac_outside -min 0 $ingress_inputs
set_output_delay {*}$mac_outside -max 580 [get_ports s_axis_tready]
set_output_delay {*}$mac_outside -min 0 [get_ports s_axis_tready]

# egress, core_clk
set core_outside [at_mean_arrival core_clk]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# divider phase, core_clk
set_output_delay {*}$core_outside -max 800 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# registers, cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_outside -max 800 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 800 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# resets
set resets [get_ports {core_rst_n mac_rst_n cfg_rst_n}]

# The raw resets are asynchronous and reach only the asynchronous set of the first two
# stages of their synchronizers. The bound of one core_clk period lets the pin-to-set delay
# add at most one cycle of any clock to the minimum reset lengths, and hold is not checked
# because the release is taken again on the clock.
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# crossings between mac_clk and core_clk
# Only the Gray-coded FIFO write pointer, into a two-flop synchronizer, and the FIFO entries
# cross here. An entry is written at the mac_clk edge that moves the pointer, and the head
# register captures it at the core_clk edge at which the synchronizer's second stage first
# shows that pointer, one core_clk period after the first stage took it. The entry's path
# therefore has one period (1000 ps) plus the pointer's own path, taken here as none, less the
# mac_clk skew between the pointer and entry flops (80 ps, the skew limit), the core_clk skew
# between the first stage and the head register (80 ps, the same limit), the core_clk setup
# uncertainty (30 ps), and 60 ps for the first stage's sampling window and resolution: 750 ps.
# The same bound keeps every pointer bit within one mac_clk cycle of the others.
set_max_delay -ignore_clock_latency 750 -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# Only the Gray-coded FIFO read pointer crosses back, into a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# crossing from mac_clk to cfg_clk
# Only the Gray-coded DROPPED count and its reset hold flag cross, into a two-flop
# synchronizer. One core_clk period keeps the count's bits within one mac_clk cycle of each
# other, and brings the flag, which rises two mac_clk cycles (2560 ps) before a reset clears
# the count, to the synchronizer before any bit of the clear.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks mac_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks cfg_clk]

# scan outputs
# scan_out carries the last flop of each chain, which only the tester samples, in shift. The
# bound keeps its wire as short as a functional path.
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*]}]
