Run 4: placed timing near the targets
=====================================

Run 4 used the flow of run 3 unchanged on the RTL with the long paths of run 3
shortened. A run on an intermediate RTL (ingress keep count registered) had given
``core_clk`` -180.0 ps and ``mac_clk`` +132.5 ps. This run takes the later RTL as well.

Synthesis gave 76,880 cells with 21,424 flops (``cell_count.rst``). The outline is
286.7 by 191.2 um at 52.9% starting utilization over the L, and 76,754 cells and 6,326
taps were placed. ``scripts/check_floorplan`` passed (16 chains, longest 1,434 flops
against a mean of 1,333.1).

The worst ``core_clk`` endpoints are now the scheduler's suspect flags, fed from the
emit buffer's pending rows::

   -43.5 u_pipeline/scheduler/suspect[17]$_SDFFE_PP0P_/D from u_emit_buffer/row1_pending[3]$_SDFF_PP0_/QN

========== ============ ============ ============ ========= ========= ==========
run        core_clk WNS mac_clk WNS  cfg_clk WNS  hold      overflow  util.
========== ============ ============ ============ ========= ========= ==========
run 3      -192.8 ps    -83.8 ps     +494.1 ps    -10.0 ps  31        53.7 %
run 4      -43.5 ps     +129.0 ps    +422.8 ps    -9.5 ps   16        53.5 %
========== ============ ============ ============ ========= ========= ==========

``core_clk`` TNS is -2.5 ns. All three clocks are within their placement targets on this RTL
(-50, -64 and -100 ps). The stages took 141 s for synthesis, 85 s for floorplan to
scan, 424 s for placement, 12 s for stitching and 67 s for the report, about 12 minutes.
Clock tree, routing and sign-off were not run, so these figures rest on ideal clocks,
placement parasitics and the typical-only SRAM models (estimates).

.. image:: run4_place.png
