Tree 3: a distribution of three buffered levels
===============================================

Tree 3 is a series of tree-only builds (``TREE_ONLY=1``) on run 14's placed and
stitched database, rebuilt at commit 249c7a0 (synthesis to stitch, bit for bit
the same flow as run 14's). Each build replaces run 14's H-tree (five node levels
and a tap below the trunk) with root buffers at the distribution point, branch
drivers and taps, as the specification's section Clock structure now describes.
Builds were judged on the tree stage's placement estimate and, for the last one,
on global-route parasitics with the trunks and root nets routed on M6 and M7.

Why the H-tree was too slow
---------------------------

On run 13's route the latest ``core_clk`` sink spent about 320 ps in cells and
140 ps in wire below its mux, eight cells deep (``runs/run14_route.rst``). A
BUFx24 input is 2.3 fF, so a stage's delay is set by its wire, not by its
fanout. From the library at SS (30 ps input slew), an SLVT BUFx24 takes 29.7 ps
into 20 fF and 47.7 ps into 100 fF, against 35.1 and 56.1 ps for the LVT cell,
and an SLVT ICGx4 takes 44.1 ps into 20 fF against 54.6 ps. Three levels of such
buffers cover the 240 um from the distribution point to the farthest registers
at about 40 ps a stage plus wire.

Builds
------

======= ======================================== ==========================================
build   change                                   result (placement estimate, SS, no derate)
======= ======================================== ==========================================
t1      root fanout 2, branch 4, tap 24, spans   158 taps, 68 branch drivers, 36 root buffers;
        120 and 50 um, parts split off macros    padding target 402.2 ps, stopped in padding
t2      parts no longer split off macros, tap    130 taps, 34 branch drivers, 10 root buffers;
        span 80 um, branch span 200 um           ``core_clk`` 291.8 to 324.3 ps
t3      root fanout 9, macro buffer BUFx16f      130 taps, 34 branch drivers, 4 root buffers;
        (SLVT), input buffer off ``scan_clk``    ``core_clk`` 285.9 to 313.7 ps
======= ======================================== ==========================================

In t1 the split rule that keeps a register group's centre off the macros also
split taps and branch parts whose centre fell on a bank, down to a few entries
each, and 36 root buffers loaded the trunk's end with 85 fF behind about 2 kohm
of wire. t2 splits taps and branches by count and span alone (a tap or branch
driver whose centre lands on a macro is moved to its edge). Its trunk still
took 80.0 ps (28.0 in the driver, 52.0 in the wire) with 10 root inputs. t3
gives each root buffer up to nine branch drivers, so four stand at the
``core_clk`` distribution point and one at ``mac_clk``'s, and its trunk took
60.3 ps.

t3 at the tree stage
--------------------

``reports/clock_tree.rpt`` of t3 (placement estimate, SS, no derate)::

    core_clk: 17219 sinks, 285.9 to 313.7 ps, median 296.5, first to 99th percentile 287.2 to 309.5
    mac_clk: 4059 sinks, 263.3 to 298.6 ps, median 274.9, first to 99th percentile 263.7 to 288.2
    cfg_clk: 152 sinks, 277.2 to 310.8 ps, median 307.3, first to 99th percentile 277.2 to 310.7

The latest ``core_clk`` register, by stage::

          58.1  u_core_clk_mux_trunk/Y
          90.6  clock_node_core_clk_r2/A
         128.3  clock_node_core_clk_r2/Y
         180.3  clock_node_core_clk_b10/A
         222.2  clock_node_core_clk_b10/Y
         224.0  clock_tap_core_clk_36/A
         255.0  clock_tap_core_clk_36/Y
         286.7  clock_pad_258113621/Y
         312.6  clock_gate_107_4/GCLK
         313.7  u_header_rewriter/s1_ctx\[7\]$_DFF_P_/CLK

The root net's wire to its farthest branch driver (52.0 ps) is the largest
single part. The padding took 2,846 BUFx2 cells in three passes (2,471, 357,
18), against 2,073 in run 14. The shift loops put 11 delay cells on the
``cfg_clk`` mux's scan input and 3 on the ``mac_clk`` mux's.

.. image:: tree3_clock_tree.png
   :width: 480

t3 at global route
------------------

The prewire stage routed the seven trunk and root nets alone in 805 s: global
route needed 50 extra iterations to clear a local overflow and then had none
(1,850 um), and detailed routing ended with 0 violations::

    upper nets on M6: 1163.0 um
    upper nets on M7: 594.1 um
    upper nets on M4: 23.0 um
    upper nets on M5: 14.3 um
    upper nets on M3: 9.1 um

A global route of the whole design on that database (a probe outside the flow,
without the stage's repair) had no overflow (usage 29.77%, M7 4.54%, 1,102,102
um). On its parasitics, with the extracted parasitics of the seven nets read
over them, the registers arrive (no derate, ps):

============ ================= ================= =================
domain       SS median, latest FF median, latest SS estimate
============ ================= ================= =================
``core_clk`` 257.8, 289.0      187.5, 211.7      296.5, 313.7
``mac_clk``  226.7, 239.3      155.2, 172.2      274.9, 298.6
``cfg_clk``  262.4, 262.5      151.5, 151.5      307.3, 310.8
============ ================= ================= =================

The first-percentile ``core_clk`` register arrives at 242.3 ps at SS and 174.0
ps at FF (the earliest ``core_clk`` sink in these figures, 82.4 ps at SS, is the
divider flop, which is clocked ahead of the tree). With the 20 ps lag of this
build, ``cfg_clk`` trails ``core_clk`` by 4.6 ps at SS and leads it by 36.0 ps
at FF on these parasitics, so the lag shrinks by about 40 ps from SS to FF.
Run 15 sets the lag to 35 ps.

Against the budget
------------------

================================= ========= ============ =============
``core_clk`` latest register, SS  budget    t3 estimate  t3 global route
================================= ========= ============ =============
pin and scan mux                  30 ps     30.2 ps      29.0 ps
trunk                             60 ps     60.3 ps      52.7 ps
root, branch, tap and wire        165 ps    167.7 ps     142.7 ps
gate, pads and leaf               30 ps     55.4 ps      64.7 ps
latest register                   285 ps    313.7 ps     289.0 ps
================================= ========= ============ =============

The latest register in both readings sits behind a delay cell, so it is a
padded group that overshot its target by part of a cell. Run 14 for
comparison: 377.7 to 413.4 ps on the estimate and 409.3 to 479.6 ps extracted.
Global-route parasitics leave out coupling, and the step from them to the
extracted route is measured by run 15.

t4, after run 15
----------------

Run 15 (``runs/run15_route.rst``) left ``scan_clk`` over in shift and one register clock
pin over the slew limit. t4 changes three things against t3: ``mac_clk`` gets a root
buffer for every two branch drivers (four in all, where t3 had one for eight), a register
group is split while its registers' box overlaps a macro (run 15's slew pin had its clone
on the far side of a state register file), and the ``mac_clk`` lag in shift is 0. It was
built to the tree stage only::

    core_clk: 17219 sinks, 283.3 to 310.5 ps, median 295.5, first to 99th percentile 286.1 to 307.8
    mac_clk: 4059 sinks, 238.8 to 296.0 ps, median 253.8, first to 99th percentile 246.2 to 286.5
    cfg_clk: 152 sinks, 295.5 to 329.2 ps, median 325.6, first to 99th percentile 295.5 to 329.1

The macro rule gives ``core_clk`` 1,952 entries (t3: 1,831) and ``mac_clk`` 343 (338).
The ``mac_clk`` median moved 21.1 ps earlier and its latest register only 2.6 ps, so its
spread grew to 57.2 ps on the estimate; the shift loop put 2 delay cells on its mux's
scan input. The tail of ``mac_clk`` sets the ``scan_clk`` insertion in shift, and t4 has
not been routed.

t5, entries beside the mux on a near distribution
-------------------------------------------------

t4's ``clock_tree.rpt`` places the ``mac_clk`` tail: root buffer r1 at the notch's inside
corner (170.7, 102.0 um) drove two branch drivers on the far left (11.5, 155.4 and 46.1,
137.6 um), so taps 1 to 4, with 17 entries of the ingress beside the ``mac_clk`` mux on the
left edge (1.8, 116.2 um), were clocked from the corner back along the trunk's way: 41 ps
in r1's wire and 42 ps in the branch wire, taps at 250 to 267 ps against 197 to 215 ps for
the other taps. Tap 5 (one entry at 103.9, 105.2 um) hung on the same branch driver, 58 um
away, because the branch split halves the taps by count.

t5 (commit 9deaf4f) takes an entry that lies within 90 um of the trunk's first driver, and
nearer to it than half its distance to the distribution point, off the main distribution
and gives those entries a distribution of their own (a root, a branch driver and a tap)
from the trunk's start. Its root is padded to the domain's target by delay cells in front
of it (the group padding then trims each group), and its groups are left out of the
target's percentile. Built to the tree stage only::

    core_clk: 17219 sinks, 283.3 to 310.5 ps, median 295.5, first to 99th percentile 286.1 to 307.8
    mac_clk: 4059 sinks, 238.9 to 266.1 ps, median 243.1, first to 99th percentile 239.7 to 260.9
    cfg_clk: 152 sinks, 296.2 to 329.9 ps, median 326.3, first to 99th percentile 296.2 to 329.8

The 17 near entries (71 registers) sit on one tap at 199.2 ps behind three delay cells,
and their registers arrive at 250.7 to 256.6 ps. (In the padding loop, which reads with
the SDC's derates, the first pass moved their mean from 183.0 to 248.3 ps against a target
of 261.4 ps.) The other 16 taps arrive at 190.7 to 207.0 ps. ``mac_clk`` spreads over
27.2 ps (t4: 57.2), and its latest register is a padded group whose one delay cell
overshot (29.0 ps). ``core_clk`` is unchanged.

This build's shift loop still aligned the medians (3 delay cells on the ``mac_clk`` mux's
scan input, 2.1 ps after ``core_clk``). The ``mac_clk`` median lies 4 ps above its
earliest register and 23 ps below its latest, against 12 and 15 ps for ``core_clk``, so
aligned medians put the latest ``mac_clk`` register about 8 ps after the latest
``core_clk`` register in shift. A rule on the middle of each range (commit 9deaf4f),
rounded to the nearest cell, ended 7.7 ps late in the first tree stage of run 16, which
was stopped there. Run 16 (commit f4a54e4) brings the 99th-percentile ``mac_clk``
register to at most the 99th-percentile ``core_clk`` register and rounds down.
