=============================
alphorn-rsc integration notes
=============================

alphorn-rsc is hardened as one flat block, ``alphorn_rsc``, and the NIC carries
two instances of it, one for each 400GbE port. These notes give what the NIC
top must provide and what it can assume of the block. Ports and registers are
specified in the interface specification, and the reasons for the figures in
the specification.

Release 1.1 hands off run 18 (section Sign-off status): the sign-off command
passes on it, and so do the project's own clock, cell-share and scan-shift
scripts. Figures from the layout name the run that made them (see the run
records). Run 18 is the latest routed layout, judged by a whole sign-off run.
Its timing, power and clock figures use extracted parasitics but rest on SRAM
models with only a typical view, so they are estimates. Runs 11 to 18 were built
from the RTL with its three changes since freeze (``cfg_phase`` from its own toggle
flop, the power-up release of the divider, and the header class registered at P1).

The RTL and constraints of this commit carry three more changes, made after release 1.1
and not yet released: the flush scheduler's round robin keeps its position over idle
cycles, DROPPED reads 0 through a mac or core reset behind a hold flag instead of
possibly reading a torn count, and the ``mac_clk`` to ``core_clk`` bound inside the block
is 750 ps. None changes a port, a timing budget or a view's format. Their layout, run
20, passes the whole sign-off command but not the project's clock report (``scan_clk``
spreads 83.4 ps at FF in shift, against 80 ps), and the flow's clock trim stage after the
ECO is the mend. Until a layout of these changes passes the whole sign-off sequence, the
views and figures in these notes remain run 18's.

Instances
=========

Both instances are the same layout and use the same views. Each takes
``mac_clk`` from its own port's MAC and has its own ingress, egress and
AXI4-Lite port. ``core_clk`` comes from the one PLL and is balanced to the same
insertion delay at both. The views describe the block in R0, the only
orientation in which it has been built and analysed. Each instance is built
with ``CONTEXTS`` = 64 (section Contexts).


Clocks
======

The top delivers ``core_clk``, ``mac_clk`` and ``scan_clk`` to the block's pins.
``cfg_clk`` is made inside the block by dividing ``core_clk`` by two, and is not
a port.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - clock
     - period
     - source
     - insertion delay limit (specification)
   * - ``core_clk``
     - 1.000 ns
     - chip PLL
     - 350 ps
   * - ``mac_clk``
     - 1.280 ns
     - 400GbE MAC of the port, asynchronous to ``core_clk``
     - 350 ps
   * - ``cfg_clk``
     - 2.000 ns
     - ``core_clk`` divided by 2 in the block
     - 420 ps, counted from the ``core_clk`` pin
   * - ``scan_clk``
     - 10.000 ns
     - tester, shift mode only
     - not balanced

The top balances each clock to the mean arrival of that clock at the block's
registers, because every port budget below counts from that mean. The
following means come from ``make views`` on run 18's routed database with its
extracted parasitics, one corner loaded at a time, and include the delay of the
``BUFx4_ASAP7_75t_L`` that the block's SDC puts in front of each clock pin. They
are estimates.

.. list-table:: Mean clock arrival at the block's registers (run 18, estimate)
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 285 ps
     - 234 ps
     - 208 ps
   * - ``mac_clk``
     - 238 ps
     - 193 ps
     - 169 ps
   * - ``cfg_clk``, as the views' timing reports give it
     - 306 ps
     - 228 ps
     - 185 ps
   * - ``scan_clk``, shift mode
     - 301 ps
     - 246 ps
     - 216 ps

In run 18 the arrivals at SS without derates, over every register and SRAM
clock pin, spread from 277.1 to 320.7 ps for ``core_clk``, from 234.8 to 267.6
ps for ``mac_clk`` and from 290.5 to 323.8 ps for ``cfg_clk``, measured from the
``core_clk`` pin through the divider by the project's clock script. At TT they
spread from 227.2 to 261.7, 183.2 to 214.9 and 211.4 to 242.1 ps, and at FF from
196.8 to 235.5, 150.2 to 186.7 and 167.7 to 196.9 ps. ``scan_clk`` in shift mode,
over the chain registers, spreads from 287.4 to 337.0 ps at SS, 221.9 to 274.1 ps at
TT and 180.0 to 244.9 ps at FF. Every domain meets the 350 ps insertion limit (420
ps for ``cfg_clk``) and the 80 ps skew limit at every corner (``core_clk`` 43.6 ps
at SS, ``scan_clk`` 64.9 ps at FF). The ``cfg_clk`` registers trail the ``core_clk``
registers at SS and lead them by about 22 ps at FF (medians, run 17's routed
extraction), so a top that times paths between the two clocks outside the block
should use the figures of each corner.
``make views`` writes the means of the final layout at every corner into its timing
reports (section Hand-off views).


AXI4-Lite master and ``cfg_phase``
==================================

The AXI4-Lite ports are timed against ``cfg_clk``, whose rising edges coincide
with every second rising edge of ``core_clk``. ``cfg_phase`` is a ``core_clk``
output that is 1 in the ``core_clk`` cycle at whose end a ``cfg_clk`` rising
edge occurs. A master that runs on ``core_clk`` changes its outputs, and
samples the block's outputs, only at the ``core_clk`` edge that ends a cycle
with ``cfg_phase`` high, so each path between the master and the block has two
``core_clk`` cycles. ``cfg_phase`` is low while a core reset holds the divider,
and it is 1 again in the cycle that ends at the divider's first edge after the
reset (edge r+1 in section Resets).

The block's timing models have no arcs for the ``s_axil_*`` ports, because
``write_timing_model`` relates arcs only to clocks defined on ports and
``cfg_clk`` is generated inside the block. The top therefore times the
AXI4-Lite ports from the budgets in section Port timing, against ``cfg_clk`` at
the mean arrival given above. ``cfg_phase`` has its arc on ``core_clk`` in the
models.


Resets
======

All three resets are asynchronous, active low, and may be released in any
order. Each must stay asserted for at least its minimum length, with
``core_clk`` and ``mac_clk`` running throughout. The minimum is the longest of
the cycle counts at the specified periods.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - reset
     - cycles while asserted
     - minimum
     - the top must also
   * - ``mac_rst_n``
     - 4 ``mac_clk``, 4 ``core_clk``
     - 5.12 ns
     - nothing more. The next segment of every context is treated as a new
       flow, so flow steering does not resend new-flow flags. Headers already
       in the FIFO, and one completed by a beat 1 taken before
       ``s_axis_tready`` falls, may still be decided up to the fourth
       ``core_clk`` edge. DROPPED reads 0 from at most three ``cfg_clk`` cycles
       after the reset reaches ingress.
   * - ``core_rst_n``
     - 6 ``core_clk`` (one ``cfg_clk`` edge among them), 4 ``mac_clk``
     - 6.00 ns
     - reset the DMA engine with it, because an egress packet in progress is
       cut without ``tlast``, and reset the AXI4-Lite master with it.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` (8 ``core_clk``)
     - 8.00 ns
     - reset the AXI4-Lite master with it, because an access that the block
       has accepted gets no response after the reset.
   * - all three together
     - 6 ``core_clk``, 4 ``mac_clk``
     - 6.00 ns
     - as for each reset alone.

The NIC's AXI4-Lite master must be reset by both ``core_rst_n`` and
``cfg_rst_n``. During a core reset ``cfg_clk`` stops, so the block holds its
AXI4-Lite ready and valid outputs low directly from ``core_rst_n``, and a master
that kept running would wait for a response that never comes.

In a joint reset ``cfg_rst_n`` must fall no later than ``core_rst_n`` rises.
The register values are then cleared before the core starts, whichever reset
is released first. A ``cfg_rst_n`` that first falls after ``core_rst_n`` rises
acts as a register reset alone, and the core may work for some cycles with the
values held before it.

After ``core_rst_n`` rises the divider restarts at ``core_clk`` edge r, the
fifth or sixth edge, and the core domain works from edge r+7. AXI4-Lite
outputs can rise from edge r+7, and ``s_axis_tready`` between the fourth and
sixth ``mac_clk`` edge. A request presented in the first cycle after a reset
waits until the port's ready rises. The reaction of every output to each reset
is given in the interface specification, section Resets at the ports.

``scan_mode`` is changed only with all three resets asserted and the functional
clocks stopped. After shift the block is reset (all three resets, each for its
minimum length, with ``core_clk`` and ``mac_clk`` running) before functional
use, because shift leaves arbitrary state.


Contexts
========

The block is built with ``CONTEXTS`` = 64, so flow steering hands out context
indices 0 to 63. A segment with a larger index passes through uncoalesced.
The memories keep the sizes that 128 contexts need, and the upper half of
every template, descriptor and state row range is unused. A larger
``CONTEXTS`` needs no other memory, but the outline is fixed for 64 contexts.


Outline and pins
================

The block is an L in a bounding box of 286.362 by 190.890 um. The notch for
flow steering takes the upper right corner from x = 171.828 um and
y = 105.030 um (114.534 by 85.860 um), and the L holds 44,830 um². The LEF gives
the bounding box as the block's size. Its obstructions cover what the block
uses of the L on M1 to M7, and the notch has none on any layer.

Pins are 0.024 um wide and 0.096 um deep, on M4 on the vertical edges and on
M5 on the horizontal edges. Each is centred on a routing track of its layer
(M4 at y = 0.012 + 0.048 k um, M5 at x = 0.012 + 0.048 k um), so the top
reaches it with a straight wire on that track. Coordinates are in um from the
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - edge
     - layer
     - pins
     - ports, in order
   * - left, y = 1.3 to 25.7
     - M4
     - 37
     - ``core_rst_n``, ``mac_rst_n``, ``cfg_rst_n``, ``scan_mode``,
       ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 15,
       upwards
   * - left, y = 114.6 to 116.6
     - M4
     - 3
     - ``core_clk``, ``mac_clk``, ``scan_clk``, upwards, just above the
       template macros
   * - left, y = 120.4 to 189.6
     - M4
     - 107
     - ``cfg_phase``, then the AXI4-Lite write address, write data, write
       response, read address and read data channels, upwards
   * - notch, vertical edge x = 171.828, y = 189.7 down to 106.1
     - M4
     - 227
     - ``s_axis_tvalid``, ``tready``, ``tlast``, ``tuser[0]`` to ``[95]``,
       ``tkeep[0]`` to ``[47]``, ``tdata[0]`` to ``[79]``, downwards
   * - notch, horizontal edge y = 105.030, x = 173.1 to 285.2
     - M5
     - 304
     - ``s_axis_tdata[80]`` to ``[383]``, eastwards
   * - bottom, x = 1.2 to 285.1
     - M5
     - 611
     - ``m_axis_tvalid``, ``tready``, ``tlast``, ``tuser[0]`` to ``[31]``,
       then for each byte b = 0 to 63 ``tdata[8b]`` to ``[8b+7]`` and
       ``tkeep[b]``, eastwards

Signals use M1 to M7. The clock pins sit 1 um apart, and the scan clock muxes
stand beside them inside the block.


Power
=====

The block's grid ends on M7, whose straps are its supply pins (``VDD`` and
``VSS`` in the LEF). The straps run vertically, 0.544 um wide, and each net has
one every 10.8 um: ``VSS`` at x = 2.808 + 10.8 k um and ``VDD`` 0.672 um to its
right, 27 of each, for k = 0 to 26. They run the full height of the block,
except the eleven pairs under the notch, which end at its lower edge. M8 and M9
are free for the top's grid.

The block assumes that the top's M8 straps of each supply run horizontally
across it at a pitch of 20 um, and that the supply is fed at each crossing of
those straps with the M7 straps. A wider pitch needs a new analysis of the
block. The static IR drop limit of 2% per rail is shared between the levels,
since their drops add. The plan gives the block 1% (7 mV at the typical 0.70 V),
and leaves 1% to the top's grid down to the M8 straps. The sign-off run's static
analysis of runs 17 and 18, with the supply fed along every M7 strap (its default where no
feed points are given), the specification's macro powers and the workload's
activity, gave 1.56% (10.9 mV) on VDD and 1.52% (10.6 mV) on VSS, both at the state
RF ``u_pipeline/g_state_file[1]`` (estimate). That is over the block's 1% share, so
as built the top's grid has about 0.44% left down to the M8 straps, not 1%, and
feeding only at the assumed crossings would add to the block's drop; no analysis
with those feed points has been run.

The macros are taken at these powers, with the cell power from the workload
run of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - macro
     - count
     - power each
     - total
   * - ``fakeram_256x128``
     - 3
     - 5 mW
     - 15 mW
   * - ``fakeram_256x64``
     - 8
     - 3 mW
     - 24 mW
   * - ``fakeregfile_128x64``
     - 3
     - 4 mW
     - 12 mW


Port timing
===========

The block is implemented to the budgets of the SDC of each mode
(``constraints/``), and the locked limits of its sign-off configuration hold
the functional budgets. A budget is the delay outside the block, counted from the mean
arrival of the port's clock at the block's registers. Minimum input and output
delays are zero in the functional mode.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 46 16 38

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - ``mac_clk``
     - input 580 ps
   * - ``s_axis_tready``
     - ``mac_clk``
     - output 580 ps
   * - ``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - ``core_clk``
     - output 500 ps
   * - ``m_axis_tready``
     - ``core_clk``
     - input 450 ps
   * - ``s_axil_*``
     - ``cfg_clk``
     - input and output 800 ps
   * - ``cfg_phase``
     - ``core_clk``
     - output 800 ps

In the shift mode the tester drives every input except the clocks, resets,
``scan_mode`` and ``scan_en``, and strobes every output, between 4,000 and
6,000 ps after the ``scan_clk`` edge at the block's registers. In both modes the path
from each reset pin to its synchronizers is bounded at 1,000 ps and not
checked for hold, and in the functional mode ``scan_out`` is bounded at
1,000 ps.

Setup uncertainty is 3% of each period (30 ps on ``core_clk``, 38.4 ps on
``mac_clk``, 60 ps on ``cfg_clk``, 300 ps on ``scan_clk``), and hold uncertainty
is 8 ps. Cell and net delays are derated by 5% early and late, and the SRAMs by
10%. The block's SDC drives every input with a ``BUFx4_ASAP7_75t_L`` and loads
every output with 5 fF. Its registers on port paths are kept close
to their domain's mean clock arrival, so each budget holds at every register
of its port.


Hand-off views
==============

``make views`` runs after ``make gds`` and builds the views into
``build/alphorn_rsc/views/`` from the final database, netlist, extraction and
GDS. Each timing session loads one corner's libraries (the kit's SS, TT or FF
cells and the SRAMs' typical view) and one mode's SDC, and reads the final
extraction. A step that fails stops ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``alphorn_rsc.gds``
     - the final GDS. The fakeram cells are empty, because the kit has only
       abstracts of them.
   * - ``alphorn_rsc.lef``
     - abstract from ``write_abstract_lef``: signal pins on M4 and M5 as
       placed, ``VDD`` and ``VSS`` on the M7 straps, obstructions on M1 to M7
       over what the block uses of the L, and none on M8, M9 or in the
       notch. The step fails
       when the LEF says otherwise.
   * - ``alphorn_rsc.v``
     - the final netlist, without fill and tap cells
   * - ``alphorn_rsc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the final extraction. The kit has one set of extraction rules, so the
       three files are the same extraction.
   * - ``alphorn_rsc_func.sdc``, ``alphorn_rsc_shift.sdc``
     - the SDC of each mode as the top should use it: the block's own, less
       its ``set_driving_cell``, because the top's drivers are real cells.
       Both source the sign-off tool's ``sdc.tcl``, which places the port
       delays at the mean clock arrival.
   * - ``alphorn_rsc_func_ss.lib`` to ``alphorn_rsc_shift_ff.lib``
     - timing models from ``write_timing_model``, one for each mode and
       corner, written from these SDCs. The SDC without port drivers keeps the
       clock port's driver out of every arc.
   * - ``timing/CORNER_MODE.rpt``
     - worst and total setup and hold slack, the mean clock arrivals, clock
       latencies and the worst paths of each mode at each corner, with the
       block's own SDC

The models' arcs on ``core_clk`` and ``mac_clk`` include the block's clock
insertion. The top reads its hold against the block from the model of the
fast corner, whose clock-to-output is the fast one because only that corner
was loaded when it was written.

``make views`` was run on run 18's routed database. Its worst ``func`` slacks are
those of the sign-off run: setup +31.6 ps at SS (+98.7 and +112.5 ps at TT and FF,
on the output ``cfg_phase``), and hold +9.8 ps at SS, +8.8 ps at TT and +4.2 ps at
FF. In ``shift`` the hand-off SDC gives hold +24.6, +12.6 and +6.1 ps. It holds
``scan_en`` at 1, under which OpenSTA does not time the scan flops' D inputs, so its
shift figures can read higher than the sign-off run's (+9.8, +8.8 and +4.2 ps).


Sign-off status
===============

Run 18's whole sign-off run (``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of commit ff5a5c1) gave SIGNOFF PASS with 27 checks passed and none open,
and the project's own scripts passed. ``signoff run --release`` on the same layout, with the recorded figures, gave
SIGNOFF PASS with 29 checks passed. The items and their figures are
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - state (run 18)
   * - function: bench, mutants, coverage, RTL check, equivalence, crossings,
       gate-level simulation
     - pass
   * - setup at SS, TT and FF, both modes
     - met (+31.6 ps at SS in ``func``)
   * - hold at SS, TT and FF, both modes
     - met (+9.8, +8.8 and +4.2 ps in both modes), with delay cells put in by the
       ECO after routing
   * - clock skew, clock slew and port skew
     - pass (skew 43.6 ps for ``core_clk`` at SS, 64.9 ps for ``scan_clk`` at FF;
       clock slew at most 51.3 ps at TT)
   * - clock insertion delay
     - within 350 ps in every domain at every corner (``core_clk`` 320.7 ps,
       ``mac_clk`` 267.6 ps, ``scan_clk`` 337.0 ps at SS), ``cfg_clk`` 323.8 ps
       against 420
   * - slew, capacitance, port buffers
     - pass
   * - hold-buffer area, SLVT share
     - 5.46% of cell area, 4.45% of cells
   * - routing, DRC, LVS, antennas
     - no router marker; DRC and LVS are clean. The kit has no antenna rules.
   * - static IR drop
     - 1.56% on VDD and 1.52% on VSS, against 2% (estimate); over the block's 1%
       share of the budget in section Power
   * - hand-off views
     - ``make views`` built every view from run 18
