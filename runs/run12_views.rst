Run 12: hand-off views
======================

``make views`` built the hand-off views from run 12's routed database (GDS, abstract
LEF, netlist, SPEF, hand-off SDC of both modes, and Liberty and timing reports for each
of SS, TT and FF in ``func`` and ``shift``, one corner and mode a session) in 583 s. The timing
reports use the hand-off SDC with the port drivers of the block's own SDC. Figures rest on
SRAM models with only a typical view, so they are estimates.

The abstract check passed::

    abstract alphorn_rsc.lef.tmp: 1291 pins, signals on M4 M5, supplies on M7, obstructions on M1 to M7 and none above

Summary lines of the timing reports::

    clock ff func cfg_clk mean arrival 233.9 ps
    clock ff func core_clk mean arrival 308.7 ps
    clock ff func mac_clk mean arrival 275.1 ps
    clock ff shift scan_clk mean arrival 315.4 ps
    clock ss func cfg_clk mean arrival 394.2 ps
    clock ss func core_clk mean arrival 432.5 ps
    clock ss func mac_clk mean arrival 391.1 ps
    clock ss shift scan_clk mean arrival 463.2 ps
    clock tt func cfg_clk mean arrival 292.3 ps
    clock tt func core_clk mean arrival 353.8 ps
    clock tt func mac_clk mean arrival 317.6 ps
    clock tt shift scan_clk mean arrival 370.0 ps
    slack ff func hold worst -49.9 ps total -1722.1 ps endpoints 85
    slack ff func setup worst 139.9 ps total 0.0 ps endpoints 0
    slack ff shift hold worst -61.4 ps total -416.6 ps endpoints 23
    slack ff shift setup worst 919.8 ps total 0.0 ps endpoints 0
    slack ss func hold worst -6.1 ps total -12.5 ps endpoints 4
    slack ss func setup worst 2.6 ps total 0.0 ps endpoints 0
    slack ss shift hold worst 18.5 ps total 0.0 ps endpoints 0
    slack ss shift setup worst 888.7 ps total 0.0 ps endpoints 0
    slack tt func hold worst -32.4 ps total -501.8 ps endpoints 33
    slack tt func setup worst 121.4 ps total 0.0 ps endpoints 0
    slack tt shift hold worst -27.4 ps total -27.4 ps endpoints 1
    slack tt shift setup worst 910.7 ps total 0.0 ps endpoints 0

The ``func`` hold slacks and the SS setup slack equal the sign-off run's. Setup at TT and
FF reads lower here (121.4 and 139.9 ps against 167.0 and 214.8 ps), which has not been
traced. The shift hold misses are fewer than the sign-off run's (23 against 89 endpoints
at FF, and none at SS). The hand-off SDC holds ``scan_en`` at 1, and with that OpenSTA
drops the scan flops' D inputs, which the sign-off run times in shift all the same. Run
11's gap (41 against 1,215) has the same cause: a session that left ``scan_en`` free found
exactly the sign-off run's 1,215 endpoints (``run12_route.rst``).

Hold buffers by cause (``scripts/cell_share`` on the final database)::

    cause         cells     area um2   of cells
    macro           211       21.360      0.14%
    shift          6877      701.867      4.47%
    divided         283       28.883      0.18%
    other          5362      546.517      3.48%

Static IR drop in the sign-off run, with the specification's macro powers and the
workload's activity, is 1.87% (13.1 mV) on VDD and 1.52% (10.6 mV) on VSS, against 2%.

The hold misses and the ``core_clk`` and ``mac_clk`` arrivals over the limits are open
(``run12_route.rst``).
