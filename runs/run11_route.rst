Run 11: trunk layers, compact register groups and shift-mode balance
====================================================================

Run 11 starts again from synthesis, because the synthesis settings and the RTL changed
after run 10 (state encodings kept, P1 registering the header class, flop names given
again after ``opt -purge``). Floorplan, pins, scan and placement settings are those of run
10. The synthesis has 77,129 cells and 21,414 flops (run 10's: 76,746 and 21,432).

Causes read on run 10
---------------------

Run 10's routed ``core_clk`` tree was 64 to 125 ps later than the tree stage's estimate.
Its extracted path to a median register at SS reads (ps)::

    core_clk (in)                               1.2
    u_core_clk_mux/u_mux/Y       AO22x2        30.7
    u_core_clk_mux_trunk/Y       BUFx24        62.5
    clock_node_core_clk_0/Y      BUFx24       167.4   104.9 ps with the trunk wire
    clock_node_core_clk_001/Y    BUFx24       251.4
    clock_tap_core_clk_r2_1/Y    BUFx24       311.5
    clock_first_core_clk_2/Y     BUFx8        386.2   39.8 fF, 76 ps slew
    eg_desc_entry[0]/CLK                      403.4

The DEF shows why the trunk and H-tree stages are slow. The router put the nets under the
double-width rule mostly on M4 and M5, where M4 had no wide rule (about 20 ohm/um against
6 for M6 at double width)::

    u_core_clk_mux_trunk_out     M4=116 M5=54 um
    u_mac_clk_mux_trunk_out      M4=168 M5=14 um
    clock_node_core_clk_0_out    M4=8 M5=106 M6=71 um
    clock_node_core_clk_011_out  M4=140 M5=160 um

In shift mode the ``cfg_clk`` registers were clocked 270 ps ahead of the ``core_clk``
registers at FF (92 against 363 ps on the worst path), because below its mux the ``cfg_clk``
tree is short and nothing stands for the divider's path. Every ``cfg_clk`` to ``core_clk``
path through a scan flop's D pin was short of hold in shift, by up to 186.1 ps.

Of run 10's 1,608 register groups, 301 spanned more than 30 um in width and height
together, the widest 175 um (a gate's few registers far apart). These long leaf nets
carried the 669 clock pins over the 60 ps slew limit at TT.

Changes
-------

=============================== ====================================================
setting                         run 11
=============================== ====================================================
synthesis                       cells named after their wires again after
                                ``opt -purge`` (``rtl_check.rst``)
``CLOCK_NDR_LAYERS``            M6 M7 (was M5 M6 M7, which broke M5's width table)
``CLOCK_TRUNK_RC_LAYERS``       M6 M7 (was M6 M5)
``CLOCK_GROUP_SPAN``            30 um, a group is split further while wider
``CLOCK_TRUNK_LAYERS``          M5 to M7 for the clock nets above the leaves at
                                global routing (was M4 to M7)
shift-mode delay cells          BUFx2 cells on the ``cfg_clk`` mux's scan input
``GRT_SETUP_MARGIN``            60 ps (was 10)
``GRT_SLEW_MARGIN``             30% (was 10)
hold at global routing          ``mend_hold``, 3 rounds, 5 ps margin, before detailed
                                routing (was none until the ECO)
``grt_repair`` stage            setup repaired once more on the global route after
                                the hold rounds, no buffer removed (new)
ECO route                       runs again after a DRT-1231, with that pin's net
                                unrouted
=============================== ====================================================

Tree stage
----------

The tree stage took 867 s (run 10: 769 s). The span limit split 457 more gated groups than
run 10 (1,695 and 311 against 1,238 and 288 for ``core_clk`` and ``mac_clk``), and the test
enable tree grew from 1,545 to 2,025 pins. The ``cfg_clk`` lag loop took one delay cell and
left the ``cfg_clk`` median 28.7 ps after the ``core_clk`` group median. The shift-mode loop
put 10 delay cells on the ``cfg_clk`` mux's scan input::

    cfg_clk in shift: -170.9 ps after core_clk (below the muxes 124.7 and 295.7 ps), 10 delay cells
    cfg_clk in shift: 25.4 ps after core_clk (below the muxes 124.7 and 295.7 ps), 0 delay cells

Estimated arrivals at SS without derate, with the trunk and H-tree now estimated on M6 and M7
at the rule's width (tree report)::

    core_clk: 17219 sinks, 295.3 to 336.5 ps, median 311.4, first to 99th percentile 300.4 to 327.1
    mac_clk: 4059 sinks, 274.6 to 298.2 ps, median 285.1, first to 99th percentile 275.1 to 293.9
    cfg_clk: 152 sinks, 307.3 to 340.4 ps, median 337.2, first to 99th percentile 307.3 to 340.4

====================== ======== ===== ============ ===== ===== =====
sink                   pins and trunk distribution gate  leaf  total
                       mux
====================== ======== ===== ============ ===== ===== =====
budget, latest         60       70    100          55    45    330
**core_clk**
run 10 routed, median  29.4     78.4  242.1        62.5  0     412.4
run 10 routed, latest  29.4     78.4  290.2        83.1  0     481.1
run 11 tree, median    30.0     48.2  159.1        74.0  0     311.4
run 11 tree, latest    30.0     48.2  204.0        54.2  0     336.5
run 11 routed, median  29.6     61.8  237.5        68.5  0     397.4
run 11 routed, latest  29.6     61.8  324.7        53.6  0     469.7
**mac_clk**
run 11 tree, median    29.9     53.0  122.1        80.2  0     285.1
run 11 tree, latest    29.9     53.0  161.3        54.0  0     298.2
run 11 routed, median  29.4     109.3 159.1        88.7  0     386.5
====================== ======== ===== ============ ===== ===== =====

The routed rows are read by ``flow/scripts/tree_stages.tcl`` on the extracted parasitics, at
SS without derate. The gate stage holds the clone or first stage with its wire to the
registers and its delay cells, so the leaf is 0.

After its repair the stage read setup +10.5 ps and hold +3.0 ps with 4,581 hold cells
(run 10: +5.4 and +2.3 with 4,992).

.. image:: run11_clock_tree.png
   :width: 480

The clock structure changes were given with the requirements and the plan to one
reviewer, who found E1 to E3 (design review table).

Global route
------------

With the clock nets above the leaves on M6 and M7 only, the global router still had
overflow after 43 extra iterations and started a second series (run 10 needed 8), so the
stage was stopped and the range widened to M5 to M7. The route then had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              819621        343023           41.85%             0 /  0 /  0
    M3             1177073        583125           49.54%             0 /  0 /  0
    M4              904627        326397           36.08%             0 /  0 /  0
    M5              984236        225376           22.90%             0 /  0 /  0
    M6              728271        188728           25.91%             0 /  0 /  0
    M7              733378         23495            3.20%             0 /  0 /  0
    Total          5347206       1690144           31.61%             0 /  0 /  0

The wirelength rose from 1,112,202 to 1,183,370 um and M2 and M3 carry 4.7 and 5.9 points
more than in run 10.

Before repair, setup was -277.6 ps and hold -86.6 ps. repair_design put in 866 buffers on
533 nets, and the setup repair with its 60 ps margin resized 829 cells (738 of them to
SLVT) and put in 32 buffers. The hold rounds then put a delay cell in front of every
short endpoint: 5,232, then 843, then 125 endpoints, with 11 left short for want of setup
room. A first version of the rounds inserted the cells with global-route parasitics at
about 0.6 s a cell, and a second crashed in the legalisation after cells had been put in
before the incremental route started (signal 11 in ``addDirtyNet``). Both were stopped
and the stage was run again.

After the hold rounds setup read -259.1 ps (TNS -1818.7 ps). The worst path ends at a
template bank's write data pin through a net from the emit buffer that the incremental
route had taken to 58.3 fF (436.0 ps on one arc), and behind it lie read select paths of
the egress with hold cells on them. The new ``grt_repair`` stage repairs setup once more on
the global route without removing buffers (175 buffers on 106 nets for slew, 96 cells
resized, 23 buffers for setup), in 179 s::

    worst slack max 48.7
    worst slack min -7.4
    tns max 0.0
    hold: 5 endpoints short at global-route parasitics

Three pins remain over the 320 ps slew limit: the input of the test enable root buffer
(598.7 ps) and two scan enable pins of the header FIFO (440 ps). Both nets are constant in
the sign-off modes, so the sign-off does not time them.

Detailed route
--------------

Detailed routing took 3,466 s on 12 threads (run 10: 6,909 s). Violations by pass::

    pass        0      1      2    3    4   5   6  ...  19
    run 11  40738   5756   4343  126   13  12   1  ...   1
    run 10  35879   5031   3818  203  107  96  73  ...  49

The one marker left is an M2 spacing between ``net9851`` and obstructions at (171.82,
108.41). The trunk, H-tree and tap nets now lie on M5 and M6 (DEF, all such nets)::

    run 10  M4=3977 M5=3636 M6=345 M7=54 um
    run 11  M4=1051 M5=4275 M6=3521 M7=20 um

The router takes M5 for vertical runs, where the wide rule does not apply, and hardly
uses M7.

The ECO stage read setup -33.8 ps and hold -31.8 ps on the extracted wires and, with
``ECO_REPAIR`` at 0, passed the routed database on.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran at commit 52d64e8 on this layout. ``signoff
run`` ended::

    SIGNOFF OPEN alphorn_rsc (not signed off): 23 passed; open: routing, drc, slack, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check now passes (7 of 7 items, 120 of 66,256 compare points on 20,000 random
cycles). Worst slack (ps) by mode and corner, with the failing endpoint count::

    mode   corner   setup          hold
    func   SS       -33.8 (31)     +15.0
    func   TT       +138.4         -6.3 (26)
    func   FF       +160.6         -31.8 (769)
    shift  SS       +872.7         -34.3 (324)
    shift  TT       +888.7         -39.9 (412)
    shift  FF       +898.5         -46.0 (1,215)

The worst setup path is again the emit buffer's read select from ``eg_desc_entry[0]`` to
``m_axis_tdata[226]``. The ``func`` hold misses at FF end at the template banks' write data
pins and emit entries. Every shift miss at FF runs from a header FIFO entry
(``mac_clk``) to the P0 header register (``core_clk``): in shift the FIFO entry is clocked
at 246.4 ps and the header register at 330.4 ps, so the ``mac_clk`` registers lead by
84 ps, which design review E1 predicted. The ``cfg_clk`` to ``core_clk`` shift misses of
run 10 are gone.

Clock slew is over on 3 of 21,414 pins (worst 127.7 ps at ``u_pipeline/bypass_state[120]``
at TT), against 669 in run 10. Slew is over on 4 pins at every corner: the test enable
root's input (548.3 ps at SS) and scan enable pins, and ``port_buffers`` fails on
``scan_out[2]``, which meets logic without a buffer. DRC reads M6.W.3 (36) and M7.W.3 (10):
the wrong-way jogs of the double-width wires, whose width the M6 and M7 width tables
(0.032, 0.16 um, ...) do not allow.

Own scripts (nominal, extracted)::

    domain    corner mode    sinks    min ps    max ps  skew ps insertion
    core_clk  SS  func    17216     323.1     469.7    146.6     469.7
    cfg_clk   SS  func      152     297.3     330.2     32.9     330.2
    mac_clk   SS  func     4059     359.7     431.8     72.1     431.8
    core_clk  FF  func    17216     220.3     352.2    131.9     352.2
    mac_clk   FF  func     4059     247.9     302.5     54.6     302.5

    SLVT cells (840 of 94538)                 0.89%        25% pass
    hold buffer area (10770 cells)            7.11%        10% pass
    shift 3.67%, other 3.11%, macro 0.21%, divided 0.12%

The hold-buffer figure of the ``make signoff`` run read 3.02% (4,581 cells), because the
script counted only cells named ``hold<N>``. Its pattern now takes the global-route
stage's ``hold_grt_...`` cells too, and the figure above is from a second run of
``scripts/cell_share`` on the same database. Its bad-input test now names every third
inserted cell ``hold_grt_0_<N>``; with the old pattern the test failed (``hold buffer
area`` not FAIL, and none of the four cause counts right), and with the new one it passes. Scan shift passes (16 chains, 2,930 shifts) and
so does the four-state reset check. IR drop is 1.80% on the worst rail and power 125.6 mW
(estimates). Cell area is 15,460.7 um2, and the die 54,663.6 um2.

The routed tree, by stage at SS without derate (``flow/scripts/tree_stages.tcl``)::

    core_clk: 17217 sinks, 89.9 to 469.7 ps, median 397.4, first to 99th percentile 333.7 to 457.6
      median: pins and mux 29.6, trunk 61.8, distribution 237.5, gate 68.5
      latest: pins and mux 29.6, trunk 61.8, distribution 324.7, gate 53.6
    mac_clk: 4059 sinks, 359.7 to 431.8 ps, median 386.5
      median: pins and mux 29.4, trunk 109.3, distribution 159.1, gate 88.7

(89.9 ps is the divider flop, which is clocked ahead of the tree.) The distribution is
still 78 ps slower at the median than the tree stage estimated, because its vertical runs
lie on M5 at the minimum width while the estimate takes them on M7 at the rule's width,
and the delay cells that balance the groups were set from that estimate, so ``core_clk``
skew grew from 113.2 to 146.6 ps.

.. image:: run11_layout.png
   :width: 480

Before and after
----------------

=================================== ===================== =====================
figure                              run 10                run 11
=================================== ===================== =====================
setup, func SS                      -76.3 ps (166)        -33.8 ps (31)
hold, func SS/TT/FF                 -42.8/-53.6/-83.7     +15.0/-6.3/-31.8
hold, shift SS/TT/FF                -179.2/-182.1/-186.1  -34.3/-39.9/-46.0
hold-buffer area                    3.53% (4,992)         7.11% (10,770)
SLVT share                          0.26%                 0.89%
overflow at global route            0                     0
router violations                   49                    1
DRC markers                         43 (M5)               46 (M6, M7)
clock slew pins over at TT          669                   3
core_clk insertion / skew, SS       481.1 / 113.2 ps      469.7 / 146.6 ps
mac_clk insertion / skew, SS        478.3 / 96.0 ps       431.8 / 72.1 ps
cfg_clk insertion / skew, SS        333.5 / 12.3 ps       330.2 / 32.9 ps
cell area                           14,440.4 um2          15,460.7 um2
detailed route time                 6,909 s               3,466 s
=================================== ===================== =====================

What this run leaves open
-------------------------

- The ``mac_clk`` mux's scan input needs delay cells as the ``cfg_clk`` mux's has (E1).
- The wide rule on M6 and M7 at twice the minimum width breaks the width tables on
  wrong-way jogs. A rule at the minimum width with double spacing, or at 0.16 um, is next.
- The distribution's vertical runs on M5 are not estimated as routed, so the tree's
  padding does not hold after routing. The padding should be trimmed on global-route
  parasitics, or M5 given a width from its table (0.12 um).
- The read select tree of the emit buffer still misses setup at SS (-33.8 ps).
- ``scan_out[2]`` needs a port buffer, and the test enable root's input and two scan enable
  pins are over the slew limit.
- The ECO stage was not used. A trial on this routed database (hold mending, 2,972 nets
  rerouted, six threads) had not finished its first route pass when this record was
  written, and the DRT-1231 retry is still untried.
- ``HOLD_SETUP_ROOM`` of 80 ps is below what a delay cell takes at SS with its wire (80 to
  124 ps on the worst paths), so the hold rounds can break setup, which the grt_repair
  stage then repairs.
