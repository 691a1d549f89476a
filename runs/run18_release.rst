Run 18: the clean-checkout run for release 1.1, with a whole ECO route
======================================================================

Run 18 is ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit ff5a5c1
with an empty build folder, every stage from synthesis on, at the flow's thread counts
(six, twelve for routing), started at 12:08 UTC. Against run 17 (commit d97a038) only the
ECO stage differs; every stage key before it is the same:

=============================== ====================================================
setting                         run 18
=============================== ====================================================
ECO route                       after the ECO's global route, every signal net that is
                                not prewired loses its wires and is routed again on
                                its global route (run 17: only the 783 touched nets
                                and the main route's markers); clock, supply and
                                prewired nets keep theirs
ECO legalisation                hard placement blockages of 5 um around the 50
                                prewired cells while the new cells are legalised,
                                removed after it
hold after the ECO route        if the ECO's own extraction reads hold below 0 ps,
                                endpoints below 2 ps get delay cells and an
                                incremental route
mend rounds                     one round of 20 passes (run 17: two of 30)
=============================== ====================================================

Stages up to routing
--------------------

Every figure read from the stages up to the detailed route equals run 17's. Synthesis to
stitching took 1,018 s, and the tree stage (1,293 s) gave the same tree on the same
estimate::

    core_clk: 17219 sinks, 283.3 to 310.5 ps, median 295.5, first to 99th percentile 286.1 to 307.8
    mac_clk: 4059 sinks, 238.9 to 266.1 ps, median 243.1, first to 99th percentile 239.7 to 260.9
    cfg_clk: 152 sinks, 296.2 to 329.9 ps, median 326.3, first to 99th percentile 296.2 to 329.8

with setup +10.0 ps and hold +3.8 ps after its repair. Prewire took 725 s, global routing
1,944 s (no overflow; setup +63.1 and hold -34.3 ps before its repair, +85.1 and +5.0 ps
after it), the shift-mode stage 137 s and ``grt_repair`` 195 s. The detailed route took
4,917 s and left no marker; its first pass had 38,789 violations, as in run 17. The
extraction took 48 s and the shift-mode hold session 85 s.

ECO
---

On the extracted route the ECO read setup +25.9 ps and hold -8.0 ps, and the shift-mode
session listed 351 endpoints short of hold in shift, all as in run 17. The functional
repair put in 339, 6, 1 and 1 delay cells over its four rounds, 51 shift-short endpoints
got theirs, and the test enable root was split in four; the repair took 14 s. The new
cells were legalised with 50 keep-outs of 5 um around the prewired cells, without a
failure. 783 nets were touched (as in run 17), and the wires of a further 87,505 signal
nets were taken off, their global routes kept. The route then went::

    [INFO DRT-0199]   Number of violations = 37032.
    [INFO DRT-0199]   Number of violations = 3653.
    [INFO DRT-0199]   Number of violations = 2236.
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 markers after the route

in 60 minutes, without DRT-1231 (runs 16 and 17 stopped on it in their third pass), so
no mend round ran. No antenna violation followed. On the ECO's own extraction setup was
+31.6 ps and hold +4.2 ps, above the limit of 0 ps, so no further delay cell went in. The
stage took 4,095 s (run 17: 9,712 s). The whole route and the keep-outs came in one
run, so which of the two removed the markers was not measured apart; the route by
itself routes every signal net near the ``mac_clk`` roots again, and the keep-outs moved
new cells that would have stood within 5 um of a prewired cell (how many was not
counted).

Final and GDS took 90 s.

Own scripts
-----------

The clock script on the final layout and its extraction (nominal), within ``make
signoff``::

    core_clk  SS  func    17216     277.1     320.7     43.6     320.7    80   350 spef      pass
    cfg_clk   SS  func      152     290.5     323.8     33.3     323.8    80   420 spef      pass
    mac_clk   SS  func     4059     234.8     267.6     32.8     267.6    80   350 spef      pass
    core_clk  TT  func    17216     227.2     261.7     34.5     261.7    80   350 spef      pass
    cfg_clk   TT  func      152     211.4     242.1     30.7     242.1    80   420 spef      pass
    mac_clk   TT  func     4059     183.2     214.9     31.7     214.9    80   350 spef      pass
    core_clk  FF  func    17216     196.8     235.5     38.7     235.5    80   350 spef      pass
    cfg_clk   FF  func      152     167.7     196.9     29.2     196.9    80   420 spef      pass
    mac_clk   FF  func     4059     150.2     186.7     36.5     186.7    80   350 spef      pass
    scan_clk  SS  shift   21317     287.4     337.0     49.6     337.0    80   350 spef      pass
    scan_clk  TT  shift   21317     221.9     274.1     52.2     274.1    80   350 spef      pass
    scan_clk  FF  shift   21317     180.0     244.9     64.9     244.9    80   350 spef      pass
    clock_report: pass

(columns: clock, corner, mode, registers, earliest, latest, skew, insertion, skew limit,
insertion limit, parasitics, verdict; ps). The clock nets kept their routes through the
ECO, and the figures are within 0.4 ps of run 17's. The cell-share script::

    SLVT cells (4090 of 91827)                4.45%        25% pass
    hold buffer area (8126 cells)             5.46%        10% pass
    utilization over the die L               58.09%        68% pass
    macro 0.49%, shift 2.73%, divided 0.13%, other 2.12%

Scan shift through the 16 chains and the four-state reset check passed.

.. image:: run18_layout.png
   :width: 480

Sign-off
--------

``signoff run`` within ``make signoff`` ended::

    SIGNOFF PASS alphorn_rsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The routing check counts no router marker, and DRC (116 of the die's 580 windows) and LVS
pass. Static IR drop is 1.559% (10.9 mV) on VDD and 1.52% (10.6 mV) on VSS against 2%,
both at the state RF ``u_pipeline/g_state_file[1]`` (estimate). Clock slew is at most
51.3 ps at TT over 21,414 pins, and port skew passes in every domain (``core_clk`` 14.7
ps, ``cfg_clk`` 17.9 ps, ``mac_clk`` 21.7 ps at SS; ``scan_clk`` 37.0 ps at FF). Worst
slack (ps), every endpoint met::

    mode   corner   setup (registers)   setup (outputs)   hold
    func   SS       +31.6               +76.1             +9.8
    func   TT       +186.6              +98.7             +8.8
    func   FF       +237.9              +112.5            +4.2
    shift  SS       +2,982.0            +3,318.4          +9.8
    shift  TT       +3,180.7            +3,399.8          +8.8
    shift  FF       +3,284.7            +3,446.4          +4.2

The SS setup path runs from the egress descriptor entry to ``m_axis_tdata``; the worst
FF hold path ends at a scan input. Power is 127.7 mW (estimate), cell area 15,184.6 um2,
wire length 938,068 um. ``make signoff`` ended ``signoff sequence: 6 passed, 0 failed``
after 273 minutes (12:08 to 16:41 UTC), beside a local CI run in its first 40 minutes.
``runs/signoff.csv`` holds this run's figures.

Views
-----

``make views`` ran on the same final layout beside the sign-off run (``make views -o
gds``, so that it did not touch the layout stages), about nine minutes. The abstract
check passed::

    abstract alphorn_rsc.lef.tmp: 1291 pins, signals on M4 M5, supplies on M7, obstructions on M1 to M7 and none above

and the timing reports' summary lines were::

    clock ss func core_clk mean arrival 284.9 ps
    clock ss func mac_clk mean arrival 238.0 ps
    clock ss func cfg_clk mean arrival 305.6 ps
    clock ss shift scan_clk mean arrival 301.2 ps
    clock tt func core_clk mean arrival 234.0 ps
    clock tt func mac_clk mean arrival 193.0 ps
    clock tt func cfg_clk mean arrival 228.2 ps
    clock tt shift scan_clk mean arrival 245.8 ps
    clock ff func core_clk mean arrival 207.9 ps
    clock ff func mac_clk mean arrival 169.4 ps
    clock ff func cfg_clk mean arrival 185.2 ps
    clock ff shift scan_clk mean arrival 216.3 ps
    slack ss func setup worst 31.6 ps total 0.0 ps endpoints 0
    slack ss func hold worst 9.8 ps total 0.0 ps endpoints 0
    slack tt func setup worst 98.7 ps total 0.0 ps endpoints 0
    slack tt func hold worst 8.8 ps total 0.0 ps endpoints 0
    slack ff func setup worst 112.5 ps total 0.0 ps endpoints 0
    slack ff func hold worst 4.2 ps total 0.0 ps endpoints 0
    slack ss shift setup worst 885.9 ps total 0.0 ps endpoints 0
    slack ss shift hold worst 24.6 ps total 0.0 ps endpoints 0
    slack tt shift setup worst 908.9 ps total 0.0 ps endpoints 0
    slack tt shift hold worst 12.6 ps total 0.0 ps endpoints 0
    slack ff shift setup worst 919.7 ps total 0.0 ps endpoints 0
    slack ff shift hold worst 6.1 ps total 0.0 ps endpoints 0

The ``func`` figures equal the sign-off run's worst slacks (setup counted with the
output ``cfg_phase``). The ``shift`` figures differ, as in run 14's views, because the
hand-off SDC holds ``scan_en`` at 1 and OpenSTA then times shift paths from the scan
ports only. The means equal sign-off's clock arrivals within 2.6 ps (its ``scan_clk``
figures are 298.6, 243.1 and 213.8 ps).

Release run
-----------

``signoff run signoff/alphorn_rsc.toml --release`` ran after the recorded run, on a
clean clone of commit a86135a (ff5a5c1 with this run's ``runs/signoff.csv``, the layout
picture and one paragraph of the integration notes) with this run's build folder, and
ended::

    SIGNOFF PASS alphorn_rsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks, not applicable in the recorded run, passed (record: 18 of 18
items). It took about 21 minutes.

Before and after
----------------

=================================== ===================== =====================
figure                              run 17                run 18
=================================== ===================== =====================
setup, func SS                      +26.1 ps              +31.6 ps
hold, func SS/TT/FF                 +9.4/+9.1/+5.0        +9.8/+8.8/+4.2
hold-buffer area                    5.46% (8,126)         5.46% (8,126)
router markers after the ECO        87                    0
ECO time                            9,712 s               4,095 s
make signoff                        426 min               273 min
sign-off verdict                    PASS, 27 checks       PASS, 27 checks
=================================== ===================== =====================
