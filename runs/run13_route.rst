Run 13: a buffer at every H-tree level, hold mended up the path in the ECO
=========================================================================

Run 13 starts from run 11's stitched placement again (synthesis, floorplan, pins, scan and
placement are unchanged) and changes the tree stage and the ECO.

Causes read on run 12
---------------------

- Only the root and the second level of the H-tree had node buffers, so node
  ``clock_node_core_clk_011`` drove two more levels of branching and 24 tap buffers in
  four regions (129.6 fF). On global-route parasitics at FF its taps came 50 to 146 ps
  after it, which the placement estimate behind the padding did not show. The same nets
  put 5 tap buffer inputs over the slew limit at FF.
- The two clock pins over 60 ps at TT (``u_header_rewriter/s3_header[586]`` 88.0 ps and
  ``s2_low[232]`` 63.7 ps) were in groups with registers on both sides of a template
  bank. Each clone was placed at the group's centre, which fell on the bank, and was then
  moved to the bank's edge, 24 um from some of its registers.
- The one router marker was an M2 line end 13 nm from the notch's obstruction, on a net
  that runs down the 1.08 um channel between the rows' ends and the notch. No cell stands
  nearer than 1.08 um to that edge.

Changes
-------

=============================== ====================================================
setting                         run 13
=============================== ====================================================
``CLOCK_NODE_LEVELS``           0 1 2 3 4, a node buffer for each branch at every
                                level (was 0 2), so each tap is six buffers from the
                                trunk and the last node drives one region's taps
register groups                 also split while their centre lies on a macro
ECO, marker nets                every signal net in the route's last markers is
                                routed again
ECO, hold                       every short endpoint gets its delay cell at the
                                input pin of its shortest path with the most setup
                                slack (was: in front of its own pin)
ECO, shift list                 shortfall reduced by the functional cells' gain,
                                setup slack read after them; register pins need the
                                cells' charge plus 10 ps, macro pins one cell more
ECO, test enable root           its loads split over four BUFx12f
ECO, guard                      a result that misses setup where the routed database
                                met it is dropped
``ECO_REPAIR``                  1 (was 0)
=============================== ====================================================

The change was given with the requirements and the plan to one reviewer, who found G1 to
G7 (design review table). A relaxed room rule for the shift-mode delay cells was taken
back on G7.

Tree stage
----------

The tree stage took 691 s (run 12: 1,182 s). Estimated arrivals at SS without derate::

    core_clk: 17219 sinks, 377.9 to 413.4 ps, median 393.2, first to 99th percentile 383.2 to 405.9
    mac_clk: 4059 sinks, 374.1 to 406.7 ps, median 385.6, first to 99th percentile 378.5 to 403.8
    cfg_clk: 152 sinks, 378.6 to 411.8 ps, median 408.6, first to 99th percentile 378.6 to 411.7

The median ``core_clk`` sink reads pins and mux 30.0, trunk 62.2, distribution 263.8 and
gate 37.2 ps, against the plan's 60, 70, 100 and 55 (run 12: 30.0, 62.2, 218.3, 81.1).
Each node stage takes 28 to 45 ps. The padding took 2,074 BUFx2 cells in three passes
(1,504, 467, 103), against 5,045 in run 12. The ``cfg_clk`` lag loop left its median 15.9
ps after the ``core_clk`` median, and the shift loops put ``cfg_clk`` 14.7 ps and
``mac_clk`` 34.0 ps after ``core_clk`` with 10 and 2 delay cells on the muxes' scan inputs.
After its repair the stage read setup +10.1 ps and hold +3.1 ps with 4,411 hold cells
(run 12: 5,273).

.. image:: run13_clock_tree.png
   :width: 480

Global route
------------

The route converged after 6 extra iterations with no overflow (usage 30.09%, wirelength
1,122,786 um). Before repair setup read -48.6 ps and hold -46.9 ps (run 12: -113.4 and
-94.7). The functional hold rounds mended 1,567, 87 and 82 endpoints and left 25 short at
-22.2 ps. The shift-mode stage mended 307, 38 and 36 and left 30 short at -28.5 ps. After
``grt_repair``::

    worst slack max 58.1
    worst slack min -22.2
    hold: 24 endpoints short at global-route parasitics

(run 12: +57.6 and -59.4 ps, 114 endpoints). On the same parasitics at FF the ``core_clk``
tap outputs span 232.5 to 267.7 ps (35 ps), where run 12 had up to 96 ps between taps of
one node. All 24 short endpoints are the scheduler's ``expired`` flags, launched by the
``cfg_clk`` age limit registers, and a template bank's write data. At FF the ``cfg_clk``
registers arrive about 93 ps ahead of the ``core_clk`` registers that they feed
(``age_limit[11]`` at 226.4 ps, ``expired[62]`` at 319.2 ps), although the ``cfg_clk`` lag
loop put them 16 ps behind at SS: the ``core_clk`` distribution is mostly wire, which
does not speed up at FF, and the ``cfg_clk`` path is mostly cells. The endpoints' own pins
had 57 to 98 ps of setup slack, less than a delay cell needs, but each of their paths has
an input pin further up with 630 ps or more (for ``expired[62]``, the age limit's
comparator input ``u_pipeline/scheduler/_07678_/A`` at 696 ps). A trial on the
global-route database put 46 delay cells at such pins and moved hold from -22.2 to +4.1
ps with setup unchanged at +58.1 ps. The ECO now does this.

Detailed route
--------------

Detailed routing took 2,485 s on 12 threads (run 12: 3,906 s) and left one marker::

    [INFO DRT-0199]   Number of violations = 38091.   (pass 1)
    [INFO DRT-0199]   Number of violations = 5615.
    [INFO DRT-0199]   Number of violations = 4285.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.       (passes 6 to 20)

It is again an M2 spacing of net ``u_pipeline/_00645_`` against the notch's obstruction,
now at (171.815, 118.710).

ECO
---

On the extracted route the ECO read setup -0.3 ps and hold -30.5 ps, and the shift-mode
session listed 376 endpoints short of hold in shift (worst -33.4 ps at FF). One threshold
swap took setup to +17.3 ps. The ECO ran five times on this route while its script was
mended, each time in full (the stage runs again when the script changes):

=== ============================================================ ============ =========
try what changed                                                  setup (ps)   hold (ps)
=== ============================================================ ============ =========
1   cells in front of the short pins (400, 14, 9, 5 endpoints),   -17.6        +2.6
    up the path for the 5 left, shift cells on slack read before
2   shift slack read after the functional cells                   -10.7        +2.7
3   every cell up the path (379, 22, 10, 4), shift list reduced   +18.1        +2.8
    by the functional gain on the same pin
4   stopped on a script error before any cell went in             n/a          n/a
5   room for register pins in shift, test enable root in four     +15.6        +2.9
    parts
=== ============================================================ ============ =========

Figures are the ECO's own extraction at SS and FF, with the worst over both. In the first
try a template bank's address pin took a cell from each mode, 93.5 and 121.8 ps at SS, on
setup slack read before either. In the second the cells straight in front of the bank's
write data pins took up to 122 ps at SS against the 80 ps of room, and the new guard
dropped the result. From the third on every short endpoint gets its cell at the input
pin of its shortest path with the most setup slack. The sign-off probe of the third
result (slack, clocks, electrical and routing alone) left two shift-mode endpoints at FF
(``u_pipeline/header[344]`` -12.1 ps and ``header[741]`` -8.5 ps, with 100 and 96 ps of
setup slack against the 160 ps asked of them) and 11 test enable buffer inputs over the
slew limit (424 ps at SS), which the fifth try answers.

The fifth try put in 415 delay cells up the paths in four rounds, gave 20 shift-short
endpoints their cells,
split the test enable root's 16 loads over four BUFx12f, and rerouted 1,962 nets
(violations 5,824, 291, 182, 6, 5, then 1) in 1,752 s. The one marker is still the
line end of ``u_pipeline/_00645_`` against the notch, now at (171.815, 115.902), so
routing the net again does not remove it (design review G6).

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran at commit 940f683 on this layout, after a probe
of the checks slack and electrical on the ECO's fifth result had passed both (their
pending rows were then removed). ``signoff run`` ended::

    SIGNOFF FAIL alphorn_rsc (not signed off): 25 passed; failed: ir; open: routing, clocks;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack (ps) by mode and corner, every endpoint met::

    mode   corner   setup          hold
    func   SS       +15.6          +16.0
    func   TT       +114.0         +9.6
    func   FF       +128.6         +2.6
    shift  SS       +868.8         +16.5
    shift  TT       +893.6         +10.3
    shift  FF       +905.8         +2.5

The worst setup path at SS is still the emit buffer's read select (``eg_desc_entry[0]``
to ``m_axis_tdata[47]``), and the TT and FF figures are output ports. Slew and
capacitance pass at every corner (worst 313.9 ps at SS), with every port buffered.
Clock slew is over on 1 of 21,414 pins at TT (62.5 ps at
``u_header_fifo/entry_data[2437]``, the latest ``mac_clk`` sink). LVS, equivalence, the
RTL check (21,352 of 21,472 registers proved, no difference in 64 random runs),
gate-level simulation, crossings, DRC and power (124.7 mW, estimate) pass.

The static IR drop check failed on VDD::

    fail drop/VDD: 3.0557 % (at most 2), 21.4 mV at clock_node_core_clk_10110 (239.76, 65.61)

All 48 instances below 686 mV stand in one row, the first above the descriptor banks
(y 65.61 um, x 228 to 253 um), where two of the new node buffers were placed
(``clock_node_core_clk_10110`` and ``clock_node_mac_clk_10011``, both BUFx24). VSS is at
1.52%. Run 12, without node buffers at that level, had 1.87% on VDD. The check had no
pending row, so the verdict is FAIL. The row was added after the run, and ``signoff run
--only ir`` then gave SIGNOFF PARTIAL with ir open on its row.

Own scripts (nominal, extracted)::

    domain    corner mode    sinks    min ps    max ps  skew ps insertion
    core_clk  SS  func    17216     417.4     491.3     73.9     491.3   FAIL
    cfg_clk   SS  func      152     376.4     409.1     32.7     409.1   pass
    mac_clk   SS  func     4059     433.6     501.6     68.0     501.6   FAIL
    core_clk  FF  func    17216     286.3     347.7     61.4     347.7   pass
    mac_clk   FF  func     4059     298.7     353.0     54.3     353.0   FAIL
    scan_clk  FF  shift   21428      81.1     396.1    315.0     396.1   FAIL

    SLVT cells (606 of 89445)                 0.68%        25% pass
    hold buffer area (6760 cells)             4.62%        10% pass
    macro 0.16%, shift 2.67%, divided 0.16%, other 1.63%
    utilization over the die L               57.50%        68% pass

Skew is now within 80 ps in every domain at every corner (run 12: 109.7 ps for
``core_clk`` at SS), but ``core_clk`` and ``mac_clk`` arrive later than the 350 ps limit
at SS and TT. The ``scan_clk`` rows still take the divider flop as their earliest sink
and count the ``mac_clk`` shift lag, a weakness of the script that is listed and not
fixed. Scan shift passes (16 chains, 2,930 shifts), and so does the four-state reset
check. Cell area is 14,918.7 um2 (run 12: 15,684.8), and the die 54,663.6 um2.

.. image:: run13_layout.png
   :width: 480

Before and after
----------------

=================================== ===================== =====================
figure                              run 12                run 13
=================================== ===================== =====================
setup, func SS                      +2.6 ps               +15.6 ps
hold, func SS/TT/FF                 -6.1/-32.4/-49.9      +16.0/+9.6/+2.6
hold, shift SS/TT/FF                -6.1/-32.4/-61.4      +16.5/+10.3/+2.5
hold-buffer area                    8.28% (12,733)        4.62% (6,760)
SLVT share                          1.11%                 0.68%
overflow at global route            0                     0
router violations                   1                     1
DRC markers                         0                     0
clock slew pins over at TT          2                     1
electrical slew pins over           5 at FF               0
core_clk insertion / skew, SS       505.1 / 109.7 ps      491.3 / 73.9 ps
mac_clk insertion / skew, SS        442.2 / 61.5 ps       501.6 / 68.0 ps
cfg_clk insertion / skew, SS        412.8 / 33.1 ps       409.1 / 32.7 ps
static IR drop, VDD / VSS           1.87% / 1.52%         3.06% / 1.52%
cell area                           15,684.8 um2          14,918.7 um2
power (estimate)                    128.5 mW              124.7 mW
detailed route time                 3,906 s               2,485 s
=================================== ===================== =====================

What this run leaves open
-------------------------

- Static IR drop of 3.06% on VDD in the row above the descriptor banks, where two node
  buffers stand. Node buffers should keep clear of the rows next to the macros, or that
  row needs a stronger supply.
- The router marker at the notch: the ECO's new route does not remove it. A routing
  blockage in the channel between the rows' ends and the notch is next.
- ``core_clk`` and ``mac_clk`` insertion over 350 ps at SS (design review G1). The root
  node's net took 118.8 ps at SS on the extracted route against about 45 ps estimated,
  which has not been traced.
- One register clock pin over 60 ps of clock slew at TT.
- The ``cfg_clk`` registers arrive about 93 ps ahead of the ``core_clk`` registers at FF;
  the ECO's delay cells up the data paths cover the hold misses that follow (design
  review G3).
- The tree is still padded on the placement estimate (design review G4), and the hold
  cells up the path are put in only by the ECO, not yet at global routing.
