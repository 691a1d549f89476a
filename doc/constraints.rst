Timing constraints
==================

alphorn-rsc is timed in two modes, each with its own SDC in ``constraints/``:
``func.sdc`` for functional operation and ``shift.sdc`` for scan shift. Both
are in ps and fF, the units of the ASAP7 libraries. The figures in this
document are the SDC's, and the limits they meet are the specification's.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 22 22

   * - clock
     - mode
     - defined on
     - period
     - uncertainty (setup, hold)
   * - ``core_clk``
     - func
     - port ``core_clk``
     - 1000 ps
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - func
     - ``u_cfg_divider/u_buffer/Y``, ``core_clk`` divided by 2
     - 2000 ps
     - 60 ps, 8 ps
   * - ``mac_clk``
     - func
     - port ``mac_clk``
     - 1280 ps
     - 38.4 ps, 8 ps
   * - ``scan_clk``
     - shift
     - port ``scan_clk``
     - 10000 ps
     - 300 ps, 8 ps

Setup uncertainty is 3% of each period and hold uncertainty 8 ps in every
domain. ``cfg_clk`` is a generated clock on the output of the clock buffer
that follows the divider flop, because the tree builder stops on a generated
clock defined at a register output. Its rising edges coincide with every
second ``core_clk`` rising edge, so every path between ``core_clk`` and
``cfg_clk`` has one ``core_clk`` period for setup and a zero-cycle hold check,
and is timed with no exception. The skew between the two domains that these
checks see is given in the specification, section Clock structure.

The clocks are ideal until the tree is built. The flow then sets
``::clock_tree_built`` to 1 and sources the SDC again, which propagates every
clock and measures the port budgets from the built tree. Sign-off reads the
SDC in the same state.

Cell and net delays are derated by 5% early and late for on-chip variation.
The three memory macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_128x64``) have only a typical view, so their cell delays are
derated by 10% instead, and figures on paths through them are estimates.

Functional mode
---------------

Case analysis holds ``scan_mode`` and ``scan_en`` at 0, so every clock mux
passes its functional clock and every scan flop takes its data input.
``scan_in`` is also held at 0, because it reaches only scan inputs.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
Port delays count from the mean arrival of their clock at its registers
(``at_mean_arrival``), so that a budget does not move with the insertion delay
of the tree. The minimum delays are 0 ps, which leaves the ports' hold to the
skew of the port registers about that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - ports
     - direction
     - clock
     - outside (max)
     - inside, after uncertainty
   * - ``s_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - in
     - ``mac_clk``
     - 580 ps
     - 661.6 ps
   * - ``s_axis_tready``
     - out
     - ``mac_clk``
     - 580 ps
     - 661.6 ps
   * - ``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - out
     - ``core_clk``
     - 500 ps
     - 470 ps
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - 450 ps
     - 520 ps
   * - ``cfg_phase``
     - out
     - ``core_clk``
     - 800 ps
     - 170 ps
   * - ``s_axil_*`` inputs
     - in
     - ``cfg_clk``
     - 800 ps
     - 1140 ps
   * - ``s_axil_*`` outputs
     - out
     - ``cfg_clk``
     - 800 ps
     - 1140 ps

The inside figure is the period less the outside delay and the setup
uncertainty, and has to hold the register's clock-to-output or setup time and
the wire to the pin. ``s_axis_tready`` is decoded from FIFO pointer flops
without a further register, and its 661.6 ps hold that decode. ``cfg_phase``
comes straight from a ``core_clk`` flop, so its 170 ps hold only the flop and
the wire.

Exceptions in functional mode
-----------------------------

Every exception has its reason in a comment above it in the SDC. Each bound is
a ``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold`` on
the same paths, so nothing between asynchronous clocks goes untimed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - paths
     - bound
     - reason
   * - from ``core_rst_n``, ``mac_rst_n``, ``cfg_rst_n``
     - 1000 ps
     - The raw resets are asynchronous and reach only the asynchronous set of
       the first two stages of their synchronizers. One ``core_clk`` period,
       the shortest in the block, lets the delay from a pin add at most one
       edge of any clock to the edge counts of the specification, section
       Resets. Release is taken again on the clock, so there is no hold check.
   * - ``mac_clk`` to ``core_clk``
     - 750 ps
     - Only the Gray-coded FIFO write pointer, into a two-flop synchronizer,
       and the FIFO entries cross. An entry is written at the same ``mac_clk``
       edge as the pointer that shows it. The head register in
       ``rsc_pipeline`` captures the read mux output at the ``core_clk`` edge
       at which the synchronizer's second stage first shows that pointer, one
       period after the first stage took it (the specification, section
       Pipeline). The entry's path therefore has one ``core_clk`` period
       (1000 ps) plus the pointer's own path to the first stage, taken here as
       none. The bound takes from that period the ``mac_clk`` skew between the
       pointer and entry flops and the ``core_clk`` skew between the first
       stage and the head register (80 ps each, the skew limit), the
       ``core_clk`` setup uncertainty (30 ps), and 60 ps for the first stage's
       sampling window and resolution. The pointer moves once a header, at
       most every second ``mac_clk`` cycle (2560 ps), and the same bound keeps
       the skew between its bits well below that, so the synchronizer samples
       either the old or the new code.
   * - ``core_clk`` to ``mac_clk``
     - 1000 ps
     - Only the Gray-coded FIFO read pointer crosses, into a two-flop
       synchronizer. It changes at most once in two ``core_clk`` cycles.
   * - ``mac_clk`` to ``cfg_clk``
     - 1000 ps
     - Only the Gray-coded DROPPED count and the hold flag of a mac reset
       cross, into a two-flop synchronizer. The count changes in one bit at
       most once a ``mac_clk`` cycle, 1280 ps, except in a reset's clear, which
       comes two ``mac_clk`` cycles (2560 ps) after the flag has risen. The
       bound brings the flag to the synchronizer before any bit of the clear,
       and the register block reads 0 while it sees the flag.
   * - to ``scan_out``
     - 1000 ps
     - The port carries the last flop of a chain, which only the tester
       samples, in shift. The bound keeps its wire as short as a functional
       path.

Shift mode
----------

Case analysis holds ``scan_mode`` and ``scan_en`` at 1, so ``scan_clk``
drives every branch through the clock muxes and every scan flop takes its scan
input. ``core_clk``, ``mac_clk`` and the divided clock are not timed, since
they are stopped while ``scan_mode`` is high. The reset bounds are those of
functional mode.

The tester drives every input and strobes every output half a ``scan_clk``
cycle (5000 ps) from the rising edge, and 1000 ps is allowed for the tester's
edge placement and the top's skew. Inputs, functional ones included, therefore
change between 4000 and 6000 ps after the edge, and outputs are strobed between
4000 and 6000 ps before it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - max
     - min
     - inside
   * - ``scan_in`` and functional inputs
     - 6000 ps
     - 4000 ps
     - 3700 ps from pin to the first flop, and 4000 ps of hold margin
   * - ``scan_out`` and functional outputs
     - 6000 ps
     - 4000 ps
     - 3700 ps for insertion delay, clock to output and wire

Scan paths between flops have the whole 10000 ps less 300 ps of uncertainty
for setup. Their hold check is the one of functional mode, at 8 ps, because
each chain stays within one clock branch.

Crossings in the sign-off configuration
---------------------------------------

The sign-off configuration lists every asynchronous crossing with its scheme,
and sign-off checks the structure of each in the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - scheme
     - sources
     - structure
   * - synchroniser
     - FIFO write and read pointers, DROPPED count
     - Each bit enters a two-flop ``rsc_sync``. Synthesis merges the top bit of
       each Gray code with the equal bit of its binary count and keeps either
       name, so the sources are named by pattern (``u_header_fifo.wr_*``,
       ``u_header_fifo.rd_*``, ``u_ingress.dropped_*``).
   * - qualified
     - FIFO entries (``u_header_fifo.*entry*``)
     - An entry is read only while the synchronized write pointer shows it
       written, and is not written again until the synchronized read pointer
       shows it read.
   * - reset, in func
     - ``core_rst_n``, ``mac_rst_n``, ``cfg_rst_n``
     - Each raw reset reaches only the asynchronous set of the first two
       stages of its ``rsc_reset_sync`` instances.
   * - reset, in shift
     - the same
     - The reset synchronizers run on ``scan_clk`` and are left out of the
       chains, so the raw resets still reach only their first two stages.

The configuration also gives the tester budgets of shift mode as limits
(inputs and outputs between 4.0 and 6.0 ns), since the specification's port
limits cover functional mode only.
