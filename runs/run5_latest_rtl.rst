Run 5: the afternoon's last RTL
===============================

Run 5 is run 4's flow on the RTL as it stood at the end of the afternoon, 76,618 cells
and 21,425 flops at synthesis (``cell_count.rst``). The outline is 286.4 by 190.9 um
at 52.9% starting utilization over the L. 76,384 cells and 6,321 taps were placed, and
``scripts/check_floorplan`` passed (16 chains, longest 1,434 flops, mean 1,333.1).

The worst ``core_clk`` endpoints are now the state RFs' read enables, driven from the
egress valid flop::

    -2.2 u_pipeline/g_state_file[1].state_file/u_macro/ren_in from u_egress/m_axis_tvalid$_SDFFE_PP0P_/QN

========== ============ ============ ============ ========= ========= ==========
run        core_clk WNS mac_clk WNS  cfg_clk WNS  hold      overflow  util.
========== ============ ============ ============ ========= ========= ==========
run 4      -43.5 ps     +129.0 ps    +422.8 ps    -9.5 ps   16        53.5 %
run 5      -2.2 ps      +154.4 ps    +444.5 ps    -10.0 ps  15        53.5 %
========== ============ ============ ============ ========= ========= ==========

``core_clk`` TNS is -4.7 ps. The stages took 129 s for synthesis, 95 s for floorplan
to scan, 375 s for placement, 12 s for stitching and 77 s for the report, about 11.5
minutes. Clock tree, routing and sign-off were not run, so the figures rest on ideal
clocks, placement parasitics and the typical-only SRAM models (estimates).

.. image:: run5_place.png
