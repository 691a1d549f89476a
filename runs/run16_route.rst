Run 16: a near distribution for mac_clk and the shift balance on late registers
===============================================================================

Run 16 builds the whole flow from the tree on at commit f4a54e4, from run 15's placed and
stitched database (the stages before the tree have the same content keys). Against run 15
it changes the tree stage only:

=============================== ====================================================
setting                         run 16
=============================== ====================================================
``mac_clk`` root buffers        two branch drivers each (four in all, run 15: one for
                                eight)
near distribution               the 17 ``mac_clk`` entries beside the mux (within 90 um
                                of its trunk driver) on a root, branch driver and tap
                                of their own from the trunk's start, behind three
                                delay cells (tree 3, t5)
register groups                 split while their registers' box overlaps a macro
``mac_clk`` in shift            the 99th-percentile register at or under the
                                ``core_clk`` one, rounded down (run 15: medians,
                                20 ps after)
=============================== ====================================================

Tree stage
----------

The tree stage took 1,030 s. Its tree matches tree build t5 figure for figure, and the
shift loop put two delay cells on the ``mac_clk`` mux's scan input, which left the
99th-percentile ``mac_clk`` register 11.1 ps ahead of the ``core_clk`` one (with the
SDC's derates)::

    core_clk: 17219 sinks, 283.3 to 310.5 ps, median 295.5, first to 99th percentile 286.1 to 307.8
    mac_clk: 4059 sinks, 238.9 to 266.1 ps, median 243.1, first to 99th percentile 239.7 to 260.9
    cfg_clk: 152 sinks, 296.2 to 329.9 ps, median 326.3, first to 99th percentile 296.2 to 329.8

A probe outside the flow read the same database at FF on the same estimate (no derate).
The 71 near registers arrive at 250.7 to 256.6 ps at SS, 12.7 ps after the median of the
other ``mac_clk`` registers, and at 154.9 to 158.7 ps at FF, 13.9 ps ahead of it (the
others 163.8 to 184.9 ps), so the near path's delay cells lose about 27 ps against the
wire of the main path from SS to FF. ``mac_clk`` spreads over 27.2 ps at SS and 30.0 ps
at FF on the estimate. ``cfg_clk`` trails ``core_clk`` by 30.8 ps at SS (medians) and
leads it by 17.1 ps at FF.

After its repair the stage read setup +10.0 ps and hold +3.8 ps. The hold need by cause
before repair (``hold_causes.rpt``)::

    class                    endpoints      mean ps   worst ps    cells   area um2
    scan hops                     2647          7.0       42.5     2663      271.6
    short functional paths         210          4.4       19.9      210       21.4
    macro pins                     728         18.2       43.9      762       77.7
    the divided clock               36         29.1       52.6       51        5.2
    ports                         1705         21.9       44.4     1751      178.6
    clock crossings                  0          0.0        0.0        0        0.0
    total                         5326                             5437      554.6
    standard-cell area 14247.4 um2, budget 10% 1424.7 um2

The prewire stage routed the nine trunk and root nets (the near root's among them) in
689 s with 0 violations, on M6 (1,130.3 um) and M7 (522.8 um), with 20 um of pin access
on M2 to M5.

Global route
------------

Global routing of the rest needed extra iterations and ended with no overflow (usage
30.19%, M7 4.84%, 1,118,529 um). Before repair setup read +63.1 ps and hold -34.3 ps
(run 15: +74.1 and -40.3). The stage ended at +85.1 and +5.0 ps with no endpoint short in
1,996 s (run 15: 2,362 s), the shift-mode stage read -16.3 ps before its repair and left
no shift endpoint short (146 s), and ``grt_repair`` ended at +85.1 and +5.0 ps with no
endpoint short (run 15: +96.1 and +2.5).

Detailed route
--------------

Detailed routing took 5,331 s on 12 threads (run 15: 5,041 s) and left no marker::

    [INFO DRT-0199]   Number of violations = 38793.   (pass 1)
    [INFO DRT-0199]   Number of violations = 3628.
    [INFO DRT-0199]   Number of violations = 2117.
    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The routed tree
---------------

``flow/scripts/tree_stages.tcl`` on the extracted route (``11_route.spef``), one corner a
session, no derate::

    corner slow
    core_clk: 17217 sinks, 87.2 to 319.4 ps, median 294.7, first to 99th percentile 281.4 to 309.1
    mac_clk: 4059 sinks, 234.8 to 267.7 ps, median 244.3, first to 99th percentile 237.3 to 263.5
    cfg_clk: 152 sinks, 290.5 to 323.9 ps, median 320.1, first to 99th percentile 290.6 to 323.8
    corner fast
    core_clk: 17217 sinks, 53.0 to 235.3 ps, median 214.9, first to 99th percentile 198.9 to 229.2
    mac_clk: 4059 sinks, 150.2 to 186.6 ps, median 174.2, first to 99th percentile 153.8 to 183.7
    cfg_clk: 152 sinks, 167.6 to 197.0 ps, median 192.9, first to 99th percentile 167.8 to 196.9

(The earliest ``core_clk`` sink is the divider flop, clocked ahead of the tree.) By
stage, in ps (the near root's delay cells count as gate, since the report names stages by
cell):

================ ======== ======= ============ ============= =============
register, corner pins and trunk   distribution gate, pads    arrival
                 mux                           and leaf
================ ======== ======= ============ ============= =============
budget, SS       30       60      165          30            285 (latest)
core median, SS  29.6     60.4    170.7        34.0          294.7
core latest, SS  29.6     60.3    150.8        78.6          319.4
mac median, SS   29.7     61.9    118.8        33.9          244.3
mac latest, SS   29.7     61.9    112.6        63.5          267.7
core median, FF  17.2     51.8    108.3        37.6          214.9
core latest, FF  17.2     51.8    146.9        19.4          235.3
mac latest, FF   17.2     52.3    85.4         31.7          186.6
================ ======== ======= ============ ============= =============

The ``mac_clk`` tree now spreads by 32.9 ps at SS and 36.4 ps at FF (run 15: 58.5 and
63.4), and its latest register arrives 50.3 ps earlier at SS. Its latest register sits
behind a delay cell, as does the latest ``core_clk`` register (34.4 ps over the budget's
285 ps, most of it pads). ``cfg_clk`` trails ``core_clk`` by 25.4 ps at SS (medians 320.1
and 294.7 ps) and leads it by 22.0 ps at FF (192.9 and 214.9 ps).

The ``scan_clk`` arrivals in shift at the chain flops, split by the mux that feeds them
(a probe outside the flow on the same extraction, with the shift SDC and the scan enable
left free as the clock script does; run 15's routed figures for comparison):

========== ======================= ======================= =======================
corner     ``core_clk`` chains     ``mac_clk`` chains      ``cfg_clk`` chains
========== ======================= ======================= =======================
SS, run 16 293.0 to 335.7 ps       287.5 to 320.3 ps       312.0 to 334.7 ps
SS, run 15 297.8 to 340.3 ps       312.1 to 370.8 ps       310.9 to 333.6 ps
FF, run 16 205.7 to 244.7 ps       180.0 to 216.4 ps       180.7 to 199.9 ps
FF, run 15 205.7 to 248.2 ps       209.3 to 272.9 ps       180.2 to 199.4 ps
========== ======================= ======================= =======================

At SS the latest chain flop is now a ``core_clk`` one. At FF the two delay cells on the
``mac_clk`` mux's scan input, set at SS, shrink with the cells of the near path, and the
``mac_clk`` chains start with the ``cfg_clk`` ones, 64.7 ps before the latest
``core_clk`` chain flop.

ECO
---

On the extracted route the ECO read setup +26.6 ps and hold -8.0 ps (run 15: +48.9 and
-18.5), and the shift-mode session listed 352 endpoints short of hold in shift. The
upstream rounds gave 337, 6, 2 and 1 endpoints a delay cell each, 51 shift-short
endpoints got theirs, and the test enable root was split in four. The reroute of 782
nets went 879 and 97 violations in its first two passes and then stopped in the third
with DRT-1231 on a scan enable pin (``u_header_fifo/entry_data[2775]``'s SE), so the
stage took that net's wires off and ran the route again, as it is written to. That second
route started from 960 violations and ended its eight passes (``ECO_ROUTE_ITERATIONS``)
at 68::

    [INFO DRT-0199]   Number of violations = 960.
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 68.

The 68 markers (35 shorts, 18 end-of-line keep-outs, 9 spacing, 5 end-of-line spacing,
one cut spacing) lie on M2 to M4 in a band from about x 110 to 215 um and y 80 to 110 um,
between the descriptor banks and the notch, on nets of the new delay cells and their
neighbours. The stage has no rule that fails on markers left after its passes, so it
saved the database, and the ECO ended at setup +26.3 ps and hold +4.9 ps on its own
extraction, in 4,986 s (run 15: 2,532 s). Final and GDS followed.

Own scripts
-----------

The clock script on the final layout and its extraction (nominal), before ``signoff run``
had ended::

    core_clk  SS  func    17216     276.7     320.9     44.2     320.9    80   350 spef      pass
    cfg_clk   SS  func      152     290.5     323.9     33.4     323.9    80   420 spef      pass
    mac_clk   SS  func     4059     235.0     267.8     32.8     267.8    80   350 spef      pass
    core_clk  TT  func    17216     227.0     261.9     34.9     261.9    80   350 spef      pass
    cfg_clk   TT  func      152     211.3     242.2     30.9     242.2    80   420 spef      pass
    mac_clk   TT  func     4059     183.2     214.9     31.7     214.9    80   350 spef      pass
    core_clk  FF  func    17216     196.2     235.3     39.1     235.3    80   350 spef      pass
    cfg_clk   FF  func      152     167.6     197.0     29.4     197.0    80   420 spef      pass
    mac_clk   FF  func     4059     150.2     186.7     36.5     186.7    80   350 spef      pass
    scan_clk  SS  shift   21317     287.6     337.2     49.6     337.2    80   350 spef      pass
    scan_clk  TT  shift   21317     221.9     274.3     52.4     274.3    80   350 spef      pass
    scan_clk  FF  shift   21317     180.0     244.7     64.7     244.7    80   350 spef      pass
    clock_report: pass

Every row passes, ``scan_clk`` in shift included: its latest chain flop at SS is the
latest ``core_clk`` register (``u_header_rewriter/s4_header[583]``, behind delay cells),
and at FF its spread runs from the ``mac_clk`` chains to that register. The cell-share
script::

    SLVT cells (4090 of 91826)                4.45%        25% pass
    hold buffer area (8125 cells)             5.46%        10% pass
    macro 0.49%, shift 2.73%, divided 0.13%, other 2.12%
    utilization over the die L               58.09%        68% pass

Scan shift passes (16 chains, 2,930 shifts), and so does the four-state reset check. These
four own scripts were run on the final files beside ``make signoff``, whose own sequence
repeats them after ``signoff run``; that sequence had not ended when this record was
written.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran at commit f4a54e4 (with the two clock slew rows
taken off the pending list), and ``signoff run`` ended::

    SIGNOFF FAIL alphorn_rsc (not signed off): 25 passed; failed: grid, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both failures are one cell, the first delay cell in front of the near ``mac_clk`` root::

    grid  pins  2 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_pad_111041/VDD, clock_pad_111041/VSS
    ir    run   the current of clock_pad_111041 cannot be counted, since their supply pins are on no supply net

The tree stage inserted it after its own ``global_connect``, and the prewire stage made it
dont_touch with the other cells on the trunk net, so every later ``global_connect``
passed it by (``[WARNING ODB-0383] clock_pad_111041 is marked do not touch and will be
skipped in global connections``). The other delay cells are not on a trunk net and were
connected later. Commit 8166259 calls ``global_connect`` at the end of the tree stage; it
has not been run. The IR drop was therefore not measured on this layout.

The clocks check passes: clock slew 52.1 ps at worst at TT of 21,414 pins (run 15: 71.4 ps
on one pin), and port skew in every domain (``mac_clk`` 21.5 ps against 64 at SS).
Routing, DRC (the deck ran on 116 of the die's 580 windows) and LVS pass with the 68
router markers in place. Worst slack (ps), every endpoint met::

    mode   corner   setup          hold
    func   SS       +26.3          +9.3
    func   TT       +185.8         +9.0
    func   FF       +237.0         +4.9
    shift  SS       +2,976.9       +9.3
    shift  TT       +3,175.6       +9.0
    shift  FF       +3,279.4       +4.9

Slew and capacitance, equivalence, the RTL check, gate-level simulation, crossings, SDC,
exceptions, mutants, coverage and power (127.7 mW, estimate) pass. Cell area is
15,184.5 um2 (run 15: 15,255.7), and ``runs/signoff.csv`` now holds run 16's figures.

.. image:: run16_clock_tree.png
   :width: 480

.. image:: run16_layout.png
   :width: 480

Before and after
----------------

=================================== ===================== =====================
figure                              run 15                run 16
=================================== ===================== =====================
setup, func SS                      +49.1 ps              +26.3 ps
hold, func SS/TT/FF                 +14.6/+9.8/+4.8       +9.3/+9.0/+4.9
hold, shift SS/TT/FF                +8.3/+9.8/+4.8        +9.3/+9.0/+4.9
hold-buffer area                    6.14% (9,179)         5.46% (8,125)
SLVT share                          4.15%                 4.45%
overflow at global route            0                     0
router markers after the ECO        0                     68
clock slew, worst pin at TT         71.4 ps               52.1 ps
core_clk insertion / skew, SS       324.0 / 42.5 ps       320.9 / 44.2 ps
mac_clk insertion / skew, SS        318.2 / 58.7 ps       267.8 / 32.8 ps
cfg_clk insertion / skew, SS        323.5 / 34.1 ps       323.9 / 33.4 ps
scan_clk insertion, SS              370.8 ps              337.2 ps
scan_clk skew, FF                   92.7 ps               64.7 ps
static IR drop, VDD                 1.56%                 not measured
cell area                           15,255.7 um2          15,184.5 um2
power (estimate)                    127.8 mW              127.7 mW
detailed route time                 5,041 s               5,331 s
ECO time                            2,532 s               4,986 s
sign-off verdict                    FAIL (clocks: one     FAIL (grid, ir: one
                                    pin)                  cell's supplies)
=================================== ===================== =====================

What this run leaves open
-------------------------

- One delay cell without supplies (grid, ir). Fixed in commit 8166259, not run.
- 68 router markers after the ECO's second route. Commit 8166259 lets the ECO's route
  take up to 20 passes; not run. Sign-off's routing, sampled DRC and LVS passed with them,
  so they stand as a weakness of this layout until a route ends without one.
- ``cfg_clk`` leads ``core_clk`` by 22.0 ps at FF (G3, H4).
- ``make signoff`` from a clean checkout, ``make views`` and the integration notes for
  this structure have not been run.
