Run 2: timing-driven placement without ABC's buffer chains
==========================================================

Run 2 repeated run 1 with the fixes that it called for: global placement in its
timing-driven and routability-driven modes, ABC's fanout buffers removed before
placement (6,533 of them), port buffers, ``repair_design`` on the placed loads and a
scan enable tree of one buffer a chain and one a run of 32 flops. Synthesis gave
76,023 cells with 20,544 flops, 20,458 of them scan flops and 86 synchronizer flops
left plain. The outline grew to 284.7 by 189.8 um with the later RTL.

The placer now reports its timing-driven passes::

    [INFO GPL-0106] Timing-driven: worst slack -8e-10
    [INFO GPL-0107] Timing-driven: repair_design delta area: 85.941 um^2 (+0.63%)

``core_clk`` improved by 573 ps and ``mac_clk`` by 110 ps. The worst ``core_clk``
path still runs from a FIFO entry through the read mux (``u_header_fifo``) into the
P1 decision registers of ``u_pipeline``, through about 25 levels of logic, and the
worst ``mac_clk`` path is still the keep-bit count after the 580 ps input delay. Both
call for changes in the RTL.

The global route for the congestion estimate took 51 s with three extra iterations
and left 57 overflows, most of them on M2 to M4.

========== ============ ============ ============ ========= ========= ==========
run        core_clk WNS mac_clk WNS  cfg_clk WNS  hold      overflow  util.
========== ============ ============ ============ ========= ========= ==========
run 1      -883.2 ps    -200.2 ps    +485.3 ps    -10.9 ps  not run   54.2 %
run 2      -310.4 ps    -90.1 ps     +544.1 ps    -10.5 ps  57        53.7 %
========== ============ ============ ============ ========= ========= ==========

TNS went from -435.8 ns to -44.2 ns on ``core_clk`` and from -3.6 ns to -1.5 ns on
``mac_clk``. The stage times were 137 s for synthesis, 92 s for the floorplan, macro,
pin, grid and scan stages, 399 s for placement, 12 s for stitching and 79 s for the
report, about 12 minutes in all on six threads. ``scripts/check_floorplan`` passed on
this database (16 chains of 84 to 1,361 flops).

.. image:: run2_place.png
