PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM

export DESIGN_NAME = alphorn_rsc
export DESIGN_NICKNAME ?= alphorn_rsc
export PLATFORM = asap7

# six threads for the stages up to the tree, pinned so that runs repeat exactly
export NUM_CORES = 6

# design files
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef \
                         $(KIT_LEF)/fakeram_256x64.lef \
                         $(KIT_LEF)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x128.lib \
                         $(KIT_LIB)/fakeram_256x64.lib \
                         $(KIT_LIB)/fakeregfile_128x64.lib

# corners
# LVT for flops, clock buffers and logic; SLVT comes after the tree by repair, within its cap
export ASAP7_USE_VT = LVT SLVT
# synthesis maps at the slow corner, not the platform's fast default
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the first -period in the SDC need not be core_clk
export ABC_CLOCK_PERIOD_IN_PS = 1000
# no full-adder chains: the bypass loop and checksums need fast adders
export ADDER_MAP_FILE :=
# keep every module so that cells are counted by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# State registers keep the RTL's binary codes and names, because the one-hot codes that
# Yosys chose for the egress beat and ingress state could not be paired with the RTL by
# the sign-off comparison. The flow's first synth pass takes no SYNTH_ARGS, so -nofsm
# would not reach it, and the attribute is set on the read design instead.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_states.tcl
# the flow's synthesis script, with flop names given again after its "opt -purge"
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth_named.tcl

# floorplan
# the specification's starting utilization over the L, its bounding box and its notch
export CORE_UTILIZATION = 53
export FLOORPLAN_ASPECT = 1.5
# the bounding box of run 5, 5,303 sites by 707 rows, held since RTL freeze
export DIE_WIDTH = 286.362
export DIE_HEIGHT = 190.890
export NOTCH_WIDTH = 0.40
export NOTCH_HEIGHT = 0.45
# rails on the die's edge lose their vias, so the rows stand back from it
export CORE_MARGIN = 1.08
# the kit's tap rule is 30 um, and taps alternate between rows, so no cell is over 15 um from one
export TAP_DISTANCE = 30

# macros
# the specification's least channel on a macro's pin side
export MACRO_CHANNEL = 10
export MACRO_HALO = 2
# the bank row and the templates sit above the egress strip
export EGRESS_STRIP = 20
# the bypass loop's logic sits between the state RFs
export STATE_CHANNEL = 20
# room between the state RFs and the notch for the ingress pins' logic
export NOTCH_CLEARANCE = 20

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid
# the block's grid ends on M7, whose straps are its supply pins, and M8 and M9 stay free for the top
export PDN_M7_PITCH = 10.8
# pdngen's stock vias between M6 and M7 break the V6 spacing rule
export PDN_M7_CUT_PITCH = 0.34 0.08
# The macros' grids keep the core's straps out of a band round each macro. At the placement
# halo (2 um) that band took in the rail of the first row beside a macro, which then had no
# via to M5 along the macro's whole edge: in run 13 the first row above the descriptor banks
# dropped 3.06% on VDD (limit 2%) where the row above it dropped 0.05%. A band 0.2 um
# narrower leaves every row rail outside it.
export PDN_MACRO_HALO = 1.8

# global placement
# placed utilization over the L, with taps and repair buffers, may rise this far before the tree
export PLACE_UTILIZATION_MAX = 68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# setup repair at placement levels off after about 60 moves, at a second each on this block
export PLACE_REPAIR_ITERATIONS = 100
# signals stay on M1 to M7, M8 and M9 carry the top's grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
# the specification's chain count, shared by the clock branches in proportion to their flops
export SCAN_CHAINS = 16
# flops of synchronizers stay plain, so that no chain passes through a first stage, and so
# does the divider flop, whose clock is tapped ahead of the core tree
export SCAN_EXCLUDE = sync[^/]*/|^u_cfg_divider/
export SCAN_DOMAINS = core_clk mac_clk cfg_clk
# chains snake through bands of this height
export SCAN_BAND = 10
# longest chain over the mean length
export SCAN_BALANCE = 1.25
# scan enable buffered along each chain, one buffer a run of this many flops
export SCAN_ENABLE_FANOUT = 32
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# clock tree
# the flow's SDC leaves scan_en free, so that shift paths get hold repair too
export FLOW_SDC = $(PROJECT_ROOT)/flow/flow.sdc
export MIN_CLK_ROUTING_LAYER = M4
export CTS_MIN_LAYER = M4
export CTS_RC_LAYER = M5
# scan_clk fans out to three muxes and gets a port buffer; core_clk and mac_clk drive
# their muxes beside the pins directly, which saves a 17 ps stage
export CLOCK_PORTS = scan_clk
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_MUXES = u_core_clk_mux u_mac_clk_mux u_cfg_clk_mux
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
# the clock gates' test enable and the scan enable chain nets, buffered in groups
export TEST_ENABLE_FANOUT = 16
export TEST_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export TEST_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
# repeaters between the test enable's gate and its root buffer, one for this many um
export TEST_ENABLE_REPEAT = 50
# a scan enable run whose flops spread wider than this in um gets a buffer for each part
export SCAN_ENABLE_SPAN = 30
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export DIVIDER_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# the tree stage shares the machine with routing runs
export CTS_CORES = 3
# trunk from each mux to its distribution point, repeated every this many um; the trunks
# are 151 and 181 um, so the driver beside the mux drives each in one piece
# Each domain's entry also gives the branch drivers of one root buffer. With nine, run 15's
# one mac_clk root buffer drove all eight, and the far part's taps trailed by 20 to 60 ps.
# Its last figure is the near distance in um: entries that near the trunk's start get a
# distribution of their own from there (tree build t4's mac_clk taps beside the mux were fed
# back from the notch and trailed the rest by 40 to 55 ps).
export CLOCK_DISTRIBUTION = u_core_clk_mux centroid 9 0 u_mac_clk_mux corner 2 90
export CLOCK_TRUNK_SPACING = 200
# Run 10's double-width M5 broke M5.W.3 (a width of an even multiple of the minimum) and
# M5.AUX.3 (no bends) 43 times, and run 11's double width on M6 and M7 broke M6.W.3 and
# M7.W.3 46 times, so the rule doubles the spacing on M6 and M7 at the minimum width.
export CLOCK_NDR_LAYERS = M6 M7
# The estimate charges every clock wire at CTS_RC_LAYER. Trunks and the root buffers' nets
# are held to M6 and M7 and estimated there; branch nets are estimated on M6 for horizontal
# and M5 for vertical runs, where run 11 routed its H-tree (M6 3,521 um, M5 4,275 um).
export CLOCK_UPPER_RC_LAYERS = M6 M7
# the nets held to M6 and M7, by the name of their driver
export CLOCK_UPPER_DRIVERS = ^u_(core|mac)_clk_mux_trunk(_[0-9]+)?$$|^clock_node_.*_r[0-9]+$$
export CLOCK_TRUNK_RC_LAYERS = M6 M5
# Three buffered levels below the trunk: root buffers side by side at the distribution
# point, branch drivers, and taps that drive the gate clones, first stages and macro
# buffers. Run 14's H-tree put six buffers (five node levels and the tap) below the trunk,
# and its latest core_clk sink spent 267 ps there against the 165 ps that this budget
# gives. A BUFx24 input is 2.3 fF, so each stage is loaded mostly by its wire, and the
# root buffers' inputs at the trunk's end are kept few: with a root buffer for every two
# branch drivers, the first tree had 36 of them there (85 fF behind 2 kohm of trunk).
export CLOCK_BRANCH_FANOUT = 4
export CLOCK_TAP_FANOUT = 24
# a part is split further while it spans more than this in width and height together, in um
export CLOCK_BRANCH_SPAN = 200
export CLOCK_TAP_SPAN = 80
# SLVT for the few distribution buffers and the gate clones, each about 8 ps faster at SS
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx24_ASAP7_75t_SL
# registers behind one clone of a gate or one first stage, which drives them directly;
# the tree builder is not used
export CLOCK_GROUP_SINKS = 16
# A group is split further while its registers span more than this in width and height
# together. In run 10's tree, 301 of 1,608 groups spanned more than 30 um (the widest 175 um,
# a gate's few registers far apart), and 669 register clock pins had more than the 60 ps
# of clock slew at TT, at first stages and clones with long leaf wires.
export CLOCK_GROUP_SPAN = 30
# first stage of ungated groups, and delay cells padding every group to a high
# percentile of the gated ones
export CLOCK_FIRST_STAGE = BUFx8_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_PAD_DELAY = 20
export CLOCK_PAD_PERCENTILE = 0.9
export CLOCK_PAD_PASSES = 3
# cfg_clk registers this much after the median core_clk register, at SS on the estimate.
# The core_clk trunk and root nets are wire, which does not speed up at FF, while the
# divider's path is cells, so the lag shrinks by about 35 ps from SS to FF; at 20 ps the
# cfg_clk registers would lead at FF.
export CFG_CLOCK_LAG = 35
# the 99th-percentile mac_clk register at most this much after the 99th-percentile core_clk
# register in shift mode, where all three domains are one scan_clk and share its 80 ps of
# skew and 350 ps of insertion. At 20 ps on the medians, run 15's latest mac_clk register
# reached 370.6 ps at SS in shift.
export MAC_SHIFT_LAG = 0
export DIVIDER_FLOP = u_cfg_divider/state$$_SDFF_PP0_
export DIVIDER_BUFFER = u_cfg_divider/u_buffer
# timing repair after the tree, before routing
export SETUP_MARGIN = 10
export CTS_REPAIR_ITERATIONS = 300

# hold
# HB4xp67 gives the most delay per area of the kit's buffers and delay cells at the fast
# corner (35 ps for 0.102 um2), and stays barred everywhere but hold repair.
export HOLD_CELL = HB4xp67_ASAP7_75t_L
export HOLD_MARGIN = 5
# the specification's budget is 10% of standard-cell area; repair stops at twice that so
# that an overrun is measured rather than hidden
export HOLD_BUFFER_PERCENT = 20
# rounds of delay cells at global routing, before detailed routing, in each mode
export GRT_HOLD_ROUNDS = 3
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc
# an endpoint gets a delay cell only with this much setup slack, in ps; a delay cell takes
# 64 to 80 ps at the slow corner on extracted wires
export HOLD_SETUP_ROOM = 80

# routing
# The layers of the clock nets above the leaves (trunks, H-tree, taps, delay cells, group
# entries) in global routing. On M6 and M7 alone run 11's 5,033 such nets still overflowed
# after 43 extra iterations, and on M5 to M7 run 12's 7,336 (2,300 more delay cells in
# front of the groups) still overflowed after 48, so M4 is open to them as well.
export CLOCK_TRUNK_LAYERS = M4-M7
export CLOCK_UPPER_LAYERS = M6-M7
# At global routing a delay cell needs more setup slack than after extraction. Run 11's
# emit buffer read select lost 77 ps of setup at SS to a delay cell put in there and ended
# 33.8 ps short.
export GRT_HOLD_SETUP_ROOM = 130
# Repair at global routing aims this far beyond the limits. In run 10 the emit buffer's
# read select tree lost 56.7 ps of setup from global routing (-19.6 ps after repair) to
# the extracted route (-76.3 ps), and its slews reached 366 ps against 320, so setup is
# repaired with a margin of 60 ps there and slew and capacitance with one of 30%.
export GRT_SETUP_MARGIN = 60
export GRT_SLEW_MARGIN = 30
# global and detailed routing, the ECO and the final views take twelve threads
export ROUTE_CORES = 12
export DETAILED_ROUTE_ITERATIONS = 64
export ANTENNA_ITERATIONS = 3

# detailed routing
# run 7's router stayed at 1,253 violations from its seventh pass on, so this run stops after
# 20 passes, in place of the 64 that the routing block gives, to reach a routed database
export DETAILED_ROUTE_ITERATIONS = 20

# eco
# Setup repair on routed databases has stopped with RSZ-0074 (runs 8 and 10), which the
# stage reports and passes by. Run 10's ECO route of 5,800 delay cells stopped with
# DRT-1231, which the stage now answers by taking the wires off the pin's net and routing
# again. On run 11's routed database the ECO put in 901 delay cells in 40 s, and its route
# took 18 minutes a pass at six threads, with 8,165 violations after the first pass and 379
# after the second. In run 12 the ECO mended hold (-56.5 to -22.5 ps) but rerouted 3,346
# nets, 40 of which grew by more than 10 fF, and setup fell from +2.6 to -226.9 ps. With the
# unchanged cells locked through the legalisation, a trial on the same route rerouted 977
# nets and ended at setup -13.1 ps and hold -24.1 ps. Run 13's global route left 24
# endpoints short (cfg_clk age limit to the scheduler's expired flags, template bank write
# data) with too little setup slack at their own pins but 630 ps or more further up their
# paths, where the ECO now puts their delay cells. A result that loses setup is dropped.
export ECO_REPAIR = 1
# parts of the test enable root's loads, each behind a buffer of its own
export TEST_ENABLE_ROOT_PARTS = 4
export ECO_HOLD_ROUNDS = 4
# a delay cell's delay at FF, for the endpoints short of hold in shift, which the
# functional session cannot time again
export ECO_SHIFT_CELL_DELAY = 30
export ECO_SETUP_ITERATIONS = 50
# passes of the ECO's route, which stops at the first pass without a marker. Routing only
# the new wires and the spots that the main route left, run 16's route ran again after
# DRT-1231 from 960 markers and still had 68 after its eighth pass (69, 69, 68, 68 over the
# last four); the main route of runs 16 and 17, over every net, ended clean in its eighth
export ECO_ROUTE_ITERATIONS = 20
# routes of the ECO, each after the nets of pins without an access point lose their wires
export ECO_ROUTE_ATTEMPTS = 3
# rounds in which the nets of the markers that the ECO route left lose their wires and are
# routed again, and the passes of each (run 16's 68 markers cleared in the fourth pass of
# such a round, run outside the flow in 49 minutes; in run 17 two rounds of 30 passes
# each took 85 minutes and both ended at the 87 markers that they started from)
export ECO_MEND_ROUNDS = 1
export ECO_MEND_ITERATIONS = 20
# After the ECO's global route every signal net that is not prewired loses its wires and
# is routed again on its global route, so that the ECO route is a whole route as the main
# route is; clock and prewired nets keep theirs.
export ECO_ROUTE_ALL = 1
# halo in um of the hard placement blockages around the prewired cells while the ECO's new
# cells are legalised (run 17: two delay cells within 3 um of the mac_clk roots, whose nets
# were shorted there)
export ECO_PREWIRE_HALO = 5
# After the whole route, hold is read on the ECO's own extraction; if it is below the limit
# (ps), endpoints below the margin (ps) get delay cells and their nets an incremental route.
export ECO_ROUTE_HOLD_LIMIT = 0
export ECO_ROUTE_HOLD_MARGIN = 2

# clock trim
# After the ECO, on its extraction at SS without derates, a clock delay cell comes out of
# a group whose registers all arrive after the domain's percentile below, where that brings
# them nearer the domain's median, and the mac_clk near root gets delay cells while each
# brings its registers nearer the median (run 20: one core_clk tap's six groups at 325 to
# 333 ps against a median of 295, and the near registers 13 ps early at SS, 34 at FF).
export CLOCK_TRIM_DOMAINS = core_clk mac_clk
export CLOCK_TRIM_PERCENTILE = 0.99

# eco hold
# After the ECO, hold is read again at the fast corner with that corner alone loaded, as
# sign-off reads it: run 19's ECO read +4.2 ps with both corners loaded, and sign-off -0.6 ps
# at FF on 12 ingress inputs. Below the limit (ps), each endpoint below the margin (ps) gets
# a delay cell in front of its pin, and the touched nets are routed again.
export ECO_HOLD_LIMIT = 0
export ECO_HOLD_MARGIN = 1

# views
# one corner a session, because a view written with several loaded takes the slow corner's
# clock-to-output at the fast one too
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
