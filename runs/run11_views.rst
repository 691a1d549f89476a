Run 11: hand-off views
======================

``make views`` built the hand-off views from run 11's routed database (GDS, abstract
LEF, netlist, SPEF, hand-off SDC of both modes, and Liberty and timing reports for each
of SS, TT and FF in ``func`` and ``shift``, one corner and mode a session) in 606 s. The
timing reports use the hand-off SDC with the port drivers of the block's own SDC, so
their ``func`` slacks equal the sign-off run's. Figures rest on SRAM models with only a
typical view, so they are estimates.

The abstract check passed::

    abstract alphorn_rsc.lef.tmp: 1291 pins, signals on M4 M5, supplies on M7, obstructions on M1 to M7 and none above

Summary lines of the timing reports::

    clock ff func cfg_clk mean arrival 185.8 ps
    clock ff func core_clk mean arrival 271.7 ps
    clock ff func mac_clk mean arrival 267.7 ps
    clock ff shift scan_clk mean arrival 255.6 ps
    clock ss func cfg_clk mean arrival 313.1 ps
    clock ss func core_clk mean arrival 382.5 ps
    clock ss func mac_clk mean arrival 374.5 ps
    clock ss shift scan_clk mean arrival 381.9 ps
    clock tt func cfg_clk mean arrival 231.7 ps
    clock tt func core_clk mean arrival 312.0 ps
    clock tt func mac_clk mean arrival 306.5 ps
    clock tt shift scan_clk mean arrival 302.2 ps
    slack ff func hold worst -31.8 ps total -6506.4 ps endpoints 769
    slack ff func setup worst 160.6 ps total 0.0 ps endpoints 0
    slack ff shift hold worst -40.3 ps total -355.5 ps endpoints 41
    slack ff shift setup worst 898.5 ps total 0.0 ps endpoints 0
    slack ss func hold worst 15.0 ps total 0.0 ps endpoints 0
    slack ss func setup worst -33.8 ps total -345.6 ps endpoints 31
    slack ss shift hold worst -8.1 ps total -10.8 ps endpoints 2
    slack ss shift setup worst 872.7 ps total 0.0 ps endpoints 0
    slack tt func hold worst -6.3 ps total -61.3 ps endpoints 26
    slack tt func setup worst 138.4 ps total 0.0 ps endpoints 0
    slack tt shift hold worst -28.8 ps total -74.9 ps endpoints 3
    slack tt shift setup worst 888.7 ps total 0.0 ps endpoints 0

The shift hold misses of the hand-off SDC are fewer than the sign-off run's (41 against
1,215 endpoints at FF), whose shift mode differs from it. The difference has not been
traced.

Hold buffers by cause (``scripts/cell_share`` on the final database, with the pattern that
takes the global-route stage's cells)::

    cause         cells     area um2   of cells
    macro           323       32.965      0.21%
    shift          5560      567.454      3.67%
    divided         175       17.861      0.12%
    other          4712      480.878      3.11%

Static IR drop in the sign-off run, with the specification's macro powers and the
workload's activity, is 1.80% (12.6 mV) on the worst rail, against 2%.

The hold misses and the ``core_clk`` and ``mac_clk`` arrivals over the limits are open
(``run11_route.rst``).
