Run 10: hand-off views
======================

``make views`` built the hand-off views from run 10's routed database (GDS, abstract
LEF, netlist, SPEF, hand-off SDC of both modes, and Liberty and timing reports for each
of SS, TT and FF in ``func`` and ``shift``, one corner and mode a session) in 608 s. The timing reports use the hand-off SDC with the port drivers of the block's
own SDC, so their ``func`` slacks equal the sign-off run's. Figures rest on SRAM models
with only a typical view, so they are estimates.

The abstract check passed::

    abstract alphorn_rsc.lef.tmp: 1291 pins, signals on M4 M5, supplies on M7, obstructions on M1 to M7 and none above

Summary lines of the timing reports::

    clock ff func cfg_clk mean arrival 188.7 ps
    clock ff func core_clk mean arrival 288.4 ps
    clock ff func mac_clk mean arrival 304.4 ps
    clock ff shift scan_clk mean arrival 281.5 ps
    clock ss func cfg_clk mean arrival 316.1 ps
    clock ss func core_clk mean arrival 401.1 ps
    clock ss func mac_clk mean arrival 418.5 ps
    clock ss shift scan_clk mean arrival 402.1 ps
    clock tt func cfg_clk mean arrival 234.8 ps
    clock tt func core_clk mean arrival 329.3 ps
    clock tt func mac_clk mean arrival 346.2 ps
    clock tt shift scan_clk mean arrival 325.8 ps
    slack ff func hold worst -83.7 ps total -62775.1 ps endpoints 3924
    slack ff func setup worst 151.1 ps total 0.0 ps endpoints 0
    slack ff shift hold worst -156.6 ps total -26430.5 ps endpoints 318
    slack ff shift setup worst 888.6 ps total 0.0 ps endpoints 0
    slack ss func hold worst -42.8 ps total -3605.6 ps endpoints 343
    slack ss func setup worst -76.3 ps total -2568.5 ps endpoints 166
    slack ss shift hold worst -151.2 ps total -13038.3 ps endpoints 229
    slack ss shift setup worst 850.0 ps total 0.0 ps endpoints 0
    slack tt func hold worst -53.6 ps total -19163.2 ps endpoints 1335
    slack tt func setup worst 129.2 ps total 0.0 ps endpoints 0
    slack tt shift hold worst -144.8 ps total -20659.4 ps endpoints 285
    slack tt shift setup worst 877.3 ps total 0.0 ps endpoints 0

Hold buffers by cause (``scripts/cell_share`` in ``make signoff``)::

    cause         cells     area um2   of cells
    macro            10        1.021      0.01%
    shift          3736      381.296      2.64%
    divided         148       15.105      0.10%
    other          1098      111.858      0.77%

Static IR drop in the sign-off run, with the specification's macro powers and the
workload's activity, is 1.55% (10.9 mV) on the worst rail, against 2%.

The hold misses and the ``core_clk`` and ``mac_clk`` arrivals over the limits are open
(``run10_route.rst``).
