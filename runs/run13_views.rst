Run 13: hand-off views
======================

``make views`` built the hand-off views from run 13's routed database (GDS, abstract
LEF, netlist, SPEF, hand-off SDC of both modes, and Liberty and timing reports for each
of SS, TT and FF in ``func`` and ``shift``, one corner and mode a session) in about ten
minutes, beside the sign-off run. The timing reports use the hand-off SDC with the port
drivers of the block's own SDC. Figures rest on SRAM models with only a typical view, so
they are estimates.

The abstract check passed::

    abstract alphorn_rsc.lef.tmp: 1291 pins, signals on M4 M5, supplies on M7, obstructions on M1 to M7 and none above

Summary lines of the timing reports::

    clock ff func cfg_clk mean arrival 231.6 ps
    clock ff func core_clk mean arrival 298.1 ps
    clock ff func mac_clk mean arrival 312.7 ps
    clock ff shift scan_clk mean arrival 308.3 ps
    clock ss func cfg_clk mean arrival 390.8 ps
    clock ss func core_clk mean arrival 429.5 ps
    clock ss func mac_clk mean arrival 443.6 ps
    clock ss shift scan_clk mean arrival 461.8 ps
    clock tt func cfg_clk mean arrival 289.6 ps
    clock tt func core_clk mean arrival 346.5 ps
    clock tt func mac_clk mean arrival 360.9 ps
    clock tt shift scan_clk mean arrival 365.3 ps
    slack ff func hold worst 2.6 ps total 0.0 ps endpoints 0
    slack ff func setup worst 128.6 ps total 0.0 ps endpoints 0
    slack ff shift hold worst 2.5 ps total 0.0 ps endpoints 0
    slack ff shift setup worst 905.8 ps total 0.0 ps endpoints 0
    slack ss func hold worst 16.0 ps total 0.0 ps endpoints 0
    slack ss func setup worst 15.6 ps total 0.0 ps endpoints 0
    slack ss shift hold worst 21.3 ps total 0.0 ps endpoints 0
    slack ss shift setup worst 868.8 ps total 0.0 ps endpoints 0
    slack tt func hold worst 9.6 ps total 0.0 ps endpoints 0
    slack tt func setup worst 114.0 ps total 0.0 ps endpoints 0
    slack tt shift hold worst 10.6 ps total 0.0 ps endpoints 0
    slack tt shift setup worst 893.6 ps total 0.0 ps endpoints 0

Every slack of the views is met. The ``mac_clk`` mean now comes after the ``core_clk``
mean at every corner (run 12: 41 ps before it at SS), which has not been traced.
The ``shift``
hold figures of the views can read higher than the sign-off run's (+16.5, +10.3 and +2.5
ps at SS, TT and FF), because the hand-off SDC holds ``scan_en`` at 1, under which
OpenSTA drops the scan flops' D inputs.

Hold buffers by cause (``scripts/cell_share`` on the final database)::

    cause         cells     area um2   of cells
    macro           241       24.567      0.16%
    shift          3900      398.034      2.67%
    divided         230       23.474      0.16%
    other          2389      243.734      1.63%

Static IR drop in the sign-off run, with the specification's macro powers and the
workload's activity, is 3.06% (21.4 mV) on VDD and 1.52% (10.6 mV) on VSS, against 2%.
The VDD figure misses, in the row above the descriptor banks (``run13_route.rst``).
