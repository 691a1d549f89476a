Run 15: the three-level distribution, routed
============================================

Run 15 builds tree 3's distribution (``runs/tree3_shallow.rst``) in the whole flow, at
commit b221f1e. Synthesis to stitch are run 14's, rebuilt from the same files (their
content keys are unchanged), and every stage from the tree on ran anew. Against run 14
it changes only the clock structure and the stages that serve it:

=============================== ====================================================
setting                         run 15
=============================== ====================================================
distribution                    root buffers (up to nine branch drivers each) at the
                                distribution point, branch drivers (four taps), taps
                                (24 entries within 80 um), all BUFx24 SLVT; run 14
                                had five H-tree node levels and a tap
gate clones, port and macro     ICGx4, BUFx12f and BUFx16f in SLVT
buffers
prewire stage                   the trunks and root nets (seven) routed alone on M6
                                and M7 before global routing, their wires fixed until
                                the final stage
``scan_clk`` input buffer       the placer's BUFx2 behind the port buffer taken out
``cfg_clk`` lag                 35 ps at SS on the estimate (was 20)
``mac_clk`` lag in shift        20 ps (was 40)
=============================== ====================================================

Tree stage
----------

The tree stage took 951 s, and its tree is tree 3's build t3, figure for figure::

    core_clk: 17219 sinks, 285.9 to 313.7 ps, median 296.5, first to 99th percentile 287.2 to 309.5
    mac_clk: 4059 sinks, 263.3 to 298.6 ps, median 274.9, first to 99th percentile 263.7 to 288.2

After its repair the stage read setup +12.9 ps and hold +2.7 ps. The hold need by cause
before repair (``hold_causes.rpt``)::

    class                    endpoints      mean ps   worst ps    cells   area um2
    scan hops                     3280          7.1       40.5     3290      335.6
    short functional paths         158          8.1       32.9      158       16.1
    macro pins                     745         20.8       50.1      825       84.1
    the divided clock               41         23.1       49.0       53        5.4
    ports                         1773         19.6       37.6     1815      185.1
    total                         5997                             6141      626.4
    standard-cell area 14200.8 um2, budget 10% 1420.1 um2

Prewire and global route
------------------------

The prewire stage routed the seven trunk and root nets in 729 s, with 0 violations, on
M6 (1,163.0 um) and M7 (594.1 um) and 47 um of pin access on M2 to M5. Global routing
of the rest needed 62 extra iterations and ended with no overflow (usage 30.24%, M7
5.15%, 1,120,844 um). Before repair setup read +74.1 ps and hold -40.3 ps (run 14:
-88.6 and -28.1). The stage ended at +96.1 and +5.0 ps with no endpoint short, the
shift-mode stage found none short, and after ``grt_repair``::

    worst slack max 96.1
    worst slack min 2.5
    hold: 0 endpoints short at global-route parasitics

(run 14: +60.2 and -23.8 ps, 30 endpoints short). The global route stage took 2,362 s,
most of it in ``repair_design`` over every net.

.. image:: run15_clock_tree.png
   :width: 480

Detailed route
--------------

Detailed routing took 5,041 s on 12 threads (run 14: 2,750 s) and left no marker::

    [INFO DRT-0199]   Number of violations = 38243.   (pass 1)
    [INFO DRT-0199]   Number of violations = 3605.
    [INFO DRT-0199]   Number of violations = 2080.
    [INFO DRT-0199]   Number of violations = 116.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The fixed trunk and root nets came through unchanged. The passes took longer than run
14's throughout, and the cause has not been looked into.

The routed tree
---------------

``flow/scripts/tree_stages.tcl`` on the extracted route (``11_route.spef``), one corner a
session, no derate::

    corner slow
    core_clk: 17217 sinks, 86.9 to 323.8 ps, median 297.4, first to 99th percentile 284.6 to 316.6
    mac_clk: 4059 sinks, 259.5 to 318.0 ps, median 271.2, first to 99th percentile 262.4 to 293.5
    cfg_clk: 152 sinks, 289.4 to 323.5 ps, median 319.6, first to 99th percentile 289.5 to 323.4
    corner fast
    core_clk: 17217 sinks, 52.8 to 238.6 ps, median 218.4, first to 99th percentile 198.5 to 233.2
    mac_clk: 4059 sinks, 179.6 to 243.0 ps, median 189.8, first to 99th percentile 181.3 to 219.9
    cfg_clk: 152 sinks, 167.1 to 197.0 ps, median 192.6, first to 99th percentile 167.2 to 197.0

(The earliest ``core_clk`` sink is the divider flop, clocked ahead of the tree.) By
stage, in ps:

================ ======== ======= ============ ============= =============
register, corner pins and trunk   distribution gate, pads    arrival
                 mux                           and leaf
================ ======== ======= ============ ============= =============
budget, SS       30       60      165          30            285 (latest)
core median, SS  29.6     60.6    170.4        36.7          297.4
core latest, SS  29.6     60.8    161.4        71.9          323.8
mac median, SS   29.7     57.9    125.6        58.0          271.2
mac latest, SS   29.7     57.9    172.8        57.6          318.0
core median, FF  17.2     52.5    109.8        38.9          218.4
core latest, FF  17.2     52.5    127.5        41.4          238.6
mac latest, FF   17.2     47.6    138.0        40.2          243.0
================ ======== ======= ============ ============= =============

The extracted ``core_clk`` tree reads within 10 ps of the tree stage's estimate (285.9 to
313.7 ps, median 296.5), where run 14's came 32 to 66 ps later than its own. The latest
registers sit behind delay cells, so the stage column above them includes the pads; the
latest ``core_clk`` register is 38.8 ps over the budget's 285 ps, most of it pads, and 26.2
ps under the limit. The ``mac_clk`` tree spreads by 58.5 ps at SS: its one root buffer
drives eight branch drivers, and the five taps of the far part (tree report: 252 to 269 ps
at the tap against 201 to 235 ps for the rest) trail the others.

``cfg_clk`` trails ``core_clk`` by 22.2 ps at SS (medians 319.6 and 297.4 ps) and leads
it by 25.8 ps at FF (192.6 and 218.4 ps): the lag shrinks by 48 ps from SS to FF, more
than the 35 ps that run 15's setting allowed for.

The own clock script on the routed database and its extraction, before the ECO (nominal)::

    core_clk  SS  func    17216     281.4     323.8     42.4     323.8    80   350 spef      pass
    cfg_clk   SS  func      152     289.4     323.5     34.1     323.5    80   420 spef      pass
    mac_clk   SS  func     4059     259.5     318.0     58.5     318.0    80   350 spef      pass
    core_clk  TT  func    17216     226.4     267.4     41.0     267.4    80   350 spef      pass
    cfg_clk   TT  func      152     210.6     242.1     31.5     242.1    80   420 spef      pass
    mac_clk   TT  func     4059     208.4     267.7     59.3     267.7    80   350 spef      pass
    core_clk  FF  func    17216     196.2     238.6     42.4     238.6    80   350 spef      pass
    cfg_clk   FF  func      152     167.1     197.0     29.9     197.0    80   420 spef      pass
    mac_clk   FF  func     4059     179.6     243.0     63.4     243.0    80   350 spef      pass
    scan_clk  SS  shift   21317     297.7     370.6     72.9     370.6    80   350 spef      FAIL
    scan_clk  TT  shift   21317     228.5     306.3     77.8     306.3    80   350 spef      pass
    scan_clk  FF  shift   21317     180.2     272.8     92.6     272.8    80   350 spef      FAIL

Every functional clock now meets the insertion and skew limits at every corner. In shift
mode ``scan_clk`` misses: its latest chain register, ``u_header_fifo/entry_data[64]``,
is the latest ``mac_clk`` register (318.0 ps in func) behind the port buffer and the
three delay cells on the ``mac_clk`` mux's scan input, 370.6 ps at SS; and at FF those
cells and the ``mac_clk`` spread put it 92.6 ps after the earliest ``core_clk`` chain
register. The 20 ps ``mac_clk`` lag in shift was set on median registers, so it does not
see the ``mac_clk`` tree's long tail.

ECO
---

On the extracted route the ECO read setup +48.9 ps and hold -18.5 ps (run 14: +12.4 and
-23.2), and the shift-mode session listed 445 endpoints short of hold in shift. The
upstream rounds mended 475, 20 and 7 endpoints with as many delay cells (502), 55
shift-short endpoints got theirs, and the test enable root was split in four. The
reroute's violations went 946, 64, 45, 12, 12, then 0. The ECO ended at setup +49.1 ps and
hold +4.8 ps on its own extraction, in 2,532 s. Final and GDS followed.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran at commit b221f1e (with later commits that change
only records, documents and the pending list), and ``signoff run`` ended::

    SIGNOFF FAIL alphorn_rsc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check fails on one register clock pin of 21,414, in both modes::

    slew/func/TT   71.375 ps (at most 60), u_header_fifo/entry_data[64]$_DFF_P_/CLK; 1 of 21414 pins over

It is the latest ``mac_clk`` register. Its gate clone ``clock_gate_185_16`` (ICGx4 at
about 124 and 127 um) drives six registers, five beside it and this one 17 um to its
left, and a state register file (about x 114 to 123 um, y 113 to 146 um) stands between
them, so the leaf net runs round the macro. The group's centre lies off the macro, so the
split rule, which looks only at the centre, kept the group whole. A group whose registers
straddle a macro is to be split in the next tree. Port skew passes in every domain
(``core_clk`` 14.6 ps against 50 at SS). Worst slack (ps), every endpoint met::

    mode   corner   setup          hold
    func   SS       +49.1          +14.6
    func   TT       +96.7          +9.8
    func   FF       +106.8         +4.8
    shift  SS       +870.6         +8.3
    shift  TT       +894.4         +9.8
    shift  FF       +906.7         +4.8

Slew and capacitance, routing (0 violations), DRC, LVS, the RTL check, gate-level
simulation, equivalence, crossings, SDC, exceptions and power (127.8 mW, estimate) pass.
The static IR drop passes at 1.56% (10.9 mV, estimate). Mean register arrivals at SS,
TT and FF (sign-off figures): ``core_clk`` 288.5, 237.3 and 211.1 ps, ``mac_clk``
265.5, 213.7 and 185.9, ``cfg_clk`` 305.1, 228.1 and 185.2, ``scan_clk`` in shift
306.7, 249.7 and 219.5. Cell area is 15,255.7 um2 (run 14: 14,903.8).

.. image:: run15_layout.png
   :width: 480

Own scripts after the ECO (the clock script on the final extraction, nominal)::

    core_clk  SS  func    17216     281.5     324.0     42.5     324.0    80   350 spef      pass
    cfg_clk   SS  func      152     289.4     323.5     34.1     323.5    80   420 spef      pass
    mac_clk   SS  func     4059     259.5     318.2     58.7     318.2    80   350 spef      pass
    core_clk  TT  func    17216     226.4     267.5     41.1     267.5    80   350 spef      pass
    mac_clk   TT  func     4059     208.4     267.8     59.4     267.8    80   350 spef      pass
    core_clk  FF  func    17216     196.2     238.7     42.5     238.7    80   350 spef      pass
    mac_clk   FF  func     4059     179.6     243.1     63.5     243.1    80   350 spef      pass
    scan_clk  SS  shift   21317     297.8     370.8     73.0     370.8    80   350 spef      FAIL
    scan_clk  TT  shift   21317     228.5     306.4     77.9     306.4    80   350 spef      pass
    scan_clk  FF  shift   21317     180.2     272.9     92.7     272.9    80   350 spef      FAIL

    SLVT cells (3847 of 92773)                4.15%        25% pass
    hold buffer area (9179 cells)             6.14%        10% pass
    macro 0.53%, shift 3.24%, divided 0.15%, other 2.23%
    utilization over the die L               58.25%        68% pass

Scan shift passes (16 chains, 2,930 shifts), and so does the four-state reset check, so
``make signoff`` ended with 4 steps passed and 2 failed (``signoff run`` and the clock
script). The hold cells rose from 4.58% to 6.14% of
cell area: the tree stage's count by cause puts 1,773 port endpoints short before repair,
a class that run 14's tree did not have, and the cell-share script counts them as other.

Before and after
----------------

=================================== ===================== =====================
figure                              run 14                run 15
=================================== ===================== =====================
setup, func SS                      +11.7 ps              +49.1 ps
hold, func SS/TT/FF                 +17.2/+8.7/+2.7       +14.6/+9.8/+4.8
hold, shift SS/TT/FF                +17.2/+9.9/+4.4       +8.3/+9.8/+4.8
hold-buffer area                    4.58% (6,686)         6.14% (9,179)
SLVT share                          0.61%                 4.15%
overflow at global route            0                     0
router violations                   0                     0
clock slew pins over at TT          0                     1
core_clk insertion / skew, SS       479.6 / 70.3 ps       324.0 / 42.5 ps
mac_clk insertion / skew, SS        485.3 / 49.0 ps       318.2 / 58.7 ps
cfg_clk insertion / skew, SS        406.5 / 32.4 ps       323.5 / 34.1 ps
scan_clk insertion / skew, SS       not measured          370.8 / 73.0 ps
                                    over the chains
static IR drop, VDD                 1.56%                 1.56%
cell area                           14,903.8 um2          15,255.7 um2
power (estimate)                    124.7 mW              127.8 mW
detailed route time                 2,750 s               5,041 s
sign-off verdict                    PASS                  FAIL (clocks: one pin)
=================================== ===================== =====================

What this run leaves open
-------------------------

- ``scan_clk`` in shift: 370.8 ps at SS and 92.7 ps of skew at FF (first attempt at the
  shift balance). The next tree gives ``mac_clk`` a root buffer for every two branch
  drivers and sets the ``mac_clk`` shift lag to 0.
- One register clock pin at 71.4 ps of slew at TT; the next tree splits a register group
  whose box overlaps a macro.
- ``cfg_clk`` leads ``core_clk`` by 25.8 ps at FF (G3, H4).
- ``make signoff`` from a clean checkout, ``make views`` and the integration notes for
  this structure have not been run.
