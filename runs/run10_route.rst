Run 10: run 9's placement routed, with the test enable and tie nets buffered
============================================================================

Run 10 starts from run 9's stitched database (same RTL, pins, placement and scan
chains) and builds the tree stage again with two changes, then routes, repairs in the
ECO stage, streams to GDS and runs ``make signoff``.

Tree stage
----------

Run 9's global route listed 29.9 ns of slew on 1,341 clock gate SE pins. The clones
of each gate share its test enable, and that net (``test_en``, from an AND2x2 of the
two scan inputs) had 1,528 gate pins and the 16 scan enable chain buffers on it. The
flow's SDC holds it by case analysis, so repair_design never looked at it. The chain
nets themselves drove up to 45 run buffers along a chain with about 1 ns of slew.
The stage now builds a tree of BUFx4 under each such net, each buffer at the centre of
a compact group of at most 16 loads::

    test enable fan-out: test_en, 1545 pins, 2 levels of buffers
    test enable fan-out: scan_enable_chain0, 46 pins, 1 levels of buffers

The ``cfg_clk`` lag loop asked for one delay cell in run 9, halved that to none and
left ``cfg_clk`` 4.4 ps ahead of ``core_clk``. With the half rounded up it now takes
one cell, and the ``cfg_clk`` median is 14.8 ps after the ``core_clk`` median, inside
the planned 0 to 40 ps (design review D5)::

    core_clk: 17237 sinks, 303.8 to 355.7 ps, median 325.4, first to 99th percentile 314.1 to 337.8
    mac_clk: 4059 sinks, 314.0 to 340.5 ps, median 324.8, first to 99th percentile 316.1 to 332.5
    cfg_clk: 152 sinks, 331.7 to 343.7 ps, median 340.2, first to 99th percentile 331.9 to 343.7

The stage took 754 s. After its repair setup is +5.4 ps and hold +2.3 ps, with 4,992
hold buffers.

Global route
------------

A first global route of this tree still read slew over on 111 pins: 96 behind one
TIELO that drove 102 pins over 110 um (890 ps) and the eight first buffers of the
``test_en`` tree, which the AND2x2 in the die's corner drove across the die (850 ps).
Both nets are constant under case analysis too. The global-route stage now gives each
tie pin a cell of its own (156 TIELO and 220 TIEHI) and puts a BUFx12f at the centre of
the ``test_en`` loads before routing. One pin is then over, by 6 ps.

The stage took 532 s, with no overflow and 30.1% of the resources used (M2 37.2%,
M3 43.6%, M4 34.3%). With global-route parasitics setup was -56.8 ps at a clone's
enable before repair and -19.6 ps (TNS -321.3 ps) after it. Hold was -79.4 ps with
3,134 endpoints short, which the stage leaves to the ECO.

Detailed route
--------------

Detailed routing took 6,909 s on 12 threads (peak 25.5 GB), against 10,173 s and
38.6 GB for run 8. Violations by pass::

    pass        0      1      2    3    4   5   10   15   17   19   20
    run 10  35879   5031   3818  203  107  96   73   55   75   49   49
    run 8   43611   8058      .    .    . 1297 1253 1250 2077    . 1879

No violation lies at the notch. Of the 49 left, 48 are Rect Only markers on M5 on 10
trunk, H-tree and tap nets under the double-width clock rule, where a wide wire meets a
via or a turn, and one is an M2 spacing to an obstruction on a clone's output net. The
on-track pins removed run 8's notch violations, as the routing experiment had shown.
Antenna check: 0 nets.

ECO
---

The ECO read the SPEF of its own extraction session (50 s). On the routed database
setup was -76.3 ps and hold -90.2 ps. Its repair then ran as follows::

    eco: 10 clock nets with Rect Only markers
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_emit_buffer/place6756/Y'
      and net 'u_emit_buffer/net6756' at grid (96615, 11115): found route to 1 pins, expected 11
    eco: SETUP REPAIR FAILED: RSZ-0074
    mend_hold round 0: 4868 endpoints
    mend_hold round 1: 815 endpoints
    mend_hold round 2: 126 endpoints
    mend_hold round 3: 121 endpoints
    eco: repair took 195 s
    eco: rerouting 15976 nets

The setup repair stopped at its first move, as on run 8's database, on a net far from the
notch, so the cause is not the pins. Called without the incremental global route,
``repair_timing`` crashed in the global router's callbacks instead. Hold mending left 121
endpoints short for want of setup room, 53 of them template bank write data pins.
Legalising the hold cells moved their neighbours, so 15,976 nets lost their wires. The
ECO route's first pass left 32,919 violations and its second 1,843, and the third stopped::

    [ERROR DRT-1231] Pin u_header_rewriter/s4_header\[604\]$_DFF_P_/D does not have access point

A first attempt crashed earlier, in ``setNonDefaultRule`` under the incremental global
route's callbacks. The rule is now cleared before that route starts.

``ECO_REPAIR`` is 0 again, and run 10 goes to GDS as routed, with the 48 Rect Only
markers and no hold repair after the tree stage.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran at commit 554c9c7 on this layout: the layout
step found every stage up to date, then ``signoff run`` whole (about 17 minutes) and the
own scripts. The verdict was SIGNOFF FAIL with 19 checks passed::

    SIGNOFF FAIL alphorn_rsc (not signed off): 19 passed; failed: gatesim, crossings, lvs;
      open: rtl, routing, drc, slack, clocks, electrical

``gatesim`` and ``lvs`` failed only because they now pass and still had pending rows::

    fail pending/*: nothing fails under the pending row alphorn_rsc:lvs: remove the row
    fail pending/*: nothing fails under the pending row alphorn_rsc:gatesim: remove the row

Both rows are removed. Every bench run of the gate-level simulation now passes from the
all-ones start too (the divider release of the RTL since freeze), and the LVS short of run
8 is gone. ``crossings`` failed on three bits of the write pointer synchronizer::

    fail synchroniser/u_header_fifo.wr_*: ... logic between stage 1 (u_header_fifo.u_wr_pointer_sync.meta[2])
      and u_header_fifo.u_wr_pointer_sync.q[2] takes core_reset (a clear or an enable goes under gated_by)

Since the divider change, ``core_reset`` is a ``core_clk`` register that joins the
synchronized pin reset with the divider's start-up terms, so the check no longer takes it
for the pin reset. A clear from the capturing domain is safe in a synchronizer, so the
crossing entry now names it under ``gated_by`` with that reason, and ``signoff run --only
crossings`` then passed (6 of 6 items).

The open checks, as read:

============ ==============================================================================
check        run 10
============ ==============================================================================
rtl          11,353 of 21,367 register next states differ; the one-hot recoding of two
             state registers (``rtl_check.rst``)
routing      48 Rect Only markers on M5 on 10 clock nets, one M2 spacing to an obstruction
drc          M5.AUX.3 (10, 'M5 may not bend'), M5.W.3 (33, a width of an even multiple of
             the minimum), both on the double-width M5 clock wires
slack        setup -76.3 ps at SS (166 endpoints); hold misses at every corner, see below
clocks       clock slew 120.4 ps at TT on 669 pins (limit 60); port skew passes
electrical   38 pins over the 320 ps slew limit at SS, worst 366 ps, on the emit buffer's
             read select tree
============ ==============================================================================

Worst slack (ps) by mode and corner, with the failing endpoint count::

    mode   corner   setup          hold
    func   SS       -76.3 (166)    -42.8 (343)
    func   TT       +129.2         -53.6 (1,335)
    func   FF       +151.1         -83.7 (3,924)
    shift  SS       +850.0         -179.2 (924)
    shift  TT       +877.3         -182.1 (1,978)
    shift  FF       +888.6         -186.1 (4,258)

The worst setup path runs from ``u_egress/eg_desc_entry[0]`` through the emit buffer's read
select, a chain of four placement buffers (BUFx3, BUFx6f, BUFx5 driving 41 loads in
185.6 ps, BUFx3), into ``m_axis_tdata[355]``. Its launch clock arrives at 403.4 ps through
an ungated first stage whose leaf slew is 90 ps, and its capture clock at 366.5 ps. The
worst shift hold is ``u_regs/seg_limit[1]`` to ``u_pipeline/p1_count_limit[0]``.

Own scripts: scan shift passes (16 chains, 2,932 shifts), the four-state reset check
passes, and the cell share passes: SLVT 0.26% (224 of 86,431), hold buffers 3.53% of
standard-cell area (4,992 cells: shift 2.64%, other 0.77%, divided 0.10%, macro 0.01%),
utilization 56.43% over the die's L. The clock report fails::

    domain    corner mode    sinks    min ps    max ps  skew ps insertion
    core_clk  SS  func    17234     367.9     481.1    113.2     481.1
    cfg_clk   SS  func      152     321.2     333.5     12.3     333.5
    mac_clk   SS  func     4059     382.3     478.3     96.0     478.3
    core_clk  FF  func    17234     250.9     358.4    107.5     358.4
    mac_clk   FF  func     4059     260.2     357.3     97.1     357.3

The tree stage estimated ``core_clk`` at 303.8 to 355.8 ps. The extracted tree is 64 to
125 ps later and twice as wide, so the estimate of the trunk and H-tree wires does not
hold once they are routed (design review D2). Per-stage delays on the routed tree have not
been read yet.

IR drop (static, workload activity, the specification's macro powers) is 1.55% on the
worst rail, power 123.0 mW (estimate), and the die is 54,663.6 um2. ``make views`` built
every view from this layout; its reports agree with the sign-off slack at SS, TT and FF in
``func``.

.. image:: run10_layout.png
   :width: 480

A second whole ``signoff run`` at commit 039a9be, on the same layout with the renewed
pending list and crossing entry, read::

    SIGNOFF OPEN alphorn_rsc (not signed off): 23 passed; open: rtl, routing, drc, slack,
      clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

What this run leaves open
-------------------------

- Setup and hold after routing: the ECO's repair does not run on this database (RSZ-0074
  in setup repair; DRT-1231 in the route of the hold cells).
- The double-width rule on M5 (routing and DRC markers): the rule belongs on M6 and M7
  only, or needs a width that is not an even multiple of the minimum.
- Clock insertion and skew on extracted wires (D1, D2), and the clock slew at TT at the
  first stages and clones.
- The read select tree of the emit buffer (setup and slew).
- The RTL check, whose synthesis fix has not been through a layout.
