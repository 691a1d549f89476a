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
ECO, hold                       an endpoint without setup room at its pin gets its
                                delay cell at the input pin of its shortest path
                                with the most setup slack (new)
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

The fifth try put in 415 delay cells up the paths in four rounds and 20 shift-mode cells,
split the test enable root's 16 loads over four BUFx12f, and rerouted 1,962 nets
(violations 5,824, 291, 182, 6, 5, then 1) in 1,752 s. The one marker is still the
line end of ``u_pipeline/_00645_`` against the notch, now at (171.815, 115.902), so
routing the net again does not remove it (design review G6).

RUN13_SIGNOFF
