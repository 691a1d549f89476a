Run 12: shift-mode hold in the flow, spacing-only clock rule, ECO after routing
==============================================================================

Run 12 starts from run 11's stitched placement (synthesis, floorplan, pins, scan and
placement are unchanged) and changes the tree stage, global routing and the ECO.

Causes read on run 11
---------------------

- Every shift-mode hold miss at FF (1,215 endpoints, worst -46.0 ps) ran from a header
  FIFO entry (``mac_clk``) to the P0 header register (``core_clk``), a crossing that the
  functional session never times for hold. A session with the shift SDC and ``scan_en``
  left free reproduced the sign-off's figure exactly (-46.0 ps, 1,215 endpoints). With
  ``scan_en`` held at 1 OpenSTA drops the scan flops' D inputs and found 41 endpoints, so
  the flow must leave the enable free to see what sign-off sees.
- The read pointer's synchronizer (``core_clk`` into ``mac_clk``) was 40.3 ps short in
  shift at FF in the same session, so a ``mac_clk`` offset alone cannot clear both
  directions (design review F1).
- The double-width rule (0.064 um) is not in the M6 and M7 width tables (0.032, 0.16,
  0.288 um), and M6.W.3 and M7.W.3 flag every edge of an even multiple of the minimum.
- A delay cell of the global-route hold rounds took 77 ps of setup at SS on the emit
  buffer's read select, which ended 33.8 ps short. Setup repair after the rounds resized
  three delay cells to SLVT buffers, and one of them left a template bank's write data
  31.8 ps short of hold at FF.
- The test enable's AND2 stands beside the scan ports and drove its root buffer 210 um
  away (548 ps of slew at SS). A scan enable run of 33 flops had two members 25 um from
  the rest (372 ps). ``scan_out[2]`` was driven by its chain's last flop, which also
  drives logic, without a buffer.

Changes
-------

=============================== ====================================================
setting                         run 12
=============================== ====================================================
clock rule on M6 and M7         minimum width, double spacing (was double width)
``CLOCK_TRUNK_RC_LAYERS``       M6 M5 at the minimum width (was M6 M7 at double
                                width)
``MAC_SHIFT_LAG``               40 ps; BUFx2 cells on the ``mac_clk`` mux's scan
                                input, sized as the ``cfg_clk`` mux's
scan enable runs                split by span (30 um) with a BUFx4 for each part
``scan_out`` ports              a BUFx4 beside each port
test enable root                BUFx4 repeaters every 50 um from its gate
``grt_shift`` stage             hold mended in shift mode on the global route, with
                                ``scan_en`` free, where the functional setup slack
                                written by the ``grt`` stage leaves room (new)
``GRT_HOLD_SETUP_ROOM``         130 ps for a delay cell at global routing (was 80)
``grt_repair``                  delay cells held (dont_touch) through the setup
                                repair
``CLOCK_TRUNK_LAYERS``          M4 to M7 (was M5 to M7, see global route)
``ECO_REPAIR``                  1 (was 0); ``eco_shift`` stage lists the endpoints
                                short of hold in shift on the extracted route, and
                                the ECO gives them delay cells too
=============================== ====================================================

The change was given with the requirements and the plan to one reviewer, who found F1 to
F6 (design review table).

Tree stage
----------

The tree stage took 1,182 s. With the trunk and H-tree estimated at the minimum width on
M6 and M5, the taps now arrive between 260.0 and 344.2 ps (estimate, SS), and the padding
took 5,045 BUFx2 cells in three passes (4,245, 762, 38), against 2,747 in run 11. The
``cfg_clk`` lag loop took 5 cells and left its median 16.8 ps after the ``core_clk``
median. The shift-mode loops::

    cfg_clk in shift: -180.5 ps after core_clk (below the muxes 199.7 and 380.2 ps), 10 delay cells
    cfg_clk in shift: 15.5 ps after core_clk (below the muxes 199.7 and 380.2 ps), 0 delay cells
    mac_clk in shift: -53.3 ps after core_clk (below the muxes 326.9 and 380.2 ps), 5 delay cells
    mac_clk in shift: 44.5 ps after core_clk (below the muxes 326.9 and 380.2 ps), 0 delay cells

Forty scan enable runs were split by span. Estimated arrivals at SS without derate::

    core_clk: 17219 sinks, 378.7 to 434.5 ps, median 391.6, first to 99th percentile 380.8 to 415.5
    mac_clk: 4059 sinks, 332.4 to 353.7 ps, median 340.9, first to 99th percentile 332.8 to 351.5
    cfg_clk: 152 sinks, 379.5 to 412.6 ps, median 409.4, first to 99th percentile 379.5 to 412.5

The median ``core_clk`` sink reads pins and mux 30.0, trunk 62.2, distribution 218.3 and
gate 81.1 ps, against the plan's 60, 70, 100 and 55. After its repair the stage read setup
+11.0 ps and hold +3.4 ps with 5,273 hold cells.

.. image:: run12_clock_tree.png
   :width: 480

Global route
------------

With the clock nets above the leaves on M5 to M7, the global router found 7,336 clock nets
(run 11: 5,033, the difference being the new delay cells) and still had overflow after 48
extra iterations of about 45 s each, so the stage was stopped and M4 opened to those nets
again. The route then converged after 8 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              819619        307704           37.54%             0 /  0 /  0
    M3             1177073        514191           43.68%             0 /  0 /  0
    M4              904627        314570           34.77%             0 /  0 /  0
    M5              984236        213613           21.70%             0 /  0 /  0
    M6              728271        228715           31.41%             0 /  0 /  0
    M7              733378         37987            5.18%             0 /  0 /  0
    Total          5347204       1616780           30.24%             0 /  0 /  0

The wirelength fell from 1,183,370 to 1,126,689 um. Before repair setup read -113.4 ps and
hold -94.7 ps (run 11: -277.6 and -86.6). The repair put in 223 buffers on 132 nets for
slew and resized 988 cells (882 to SLVT). The functional hold rounds mended 4,734, 720 and
164 endpoints and left setup at -5.0 ps and hold at -59.1 ps, with 103 endpoints short for
want of the 130 ps of setup room.

The new shift-mode stage read the functional setup slack of 65,523 register and macro
inputs, then mended 511, 232 and 175 endpoints in shift and left 113 short (worst -61.4 ps,
the same functional endpoints). The first ``grt_repair`` run stopped with RSZ-3006:
``repair_design`` cannot buffer a net in front of a held delay cell. The cells are now held
only through ``repair_timing``, and the stage ended::

    worst slack max 57.6
    worst slack min -59.4
    tns max 0.0
    hold: 114 endpoints short at global-route parasitics

Most short endpoints are ``emit_req``, ``bypass_state`` and ``scheduler/expired``, whose
capture clock comes from tap ``r3_3_3`` and launch clock from tap ``r4_3_3``. On the
global-route parasitics at FF, the net of H-tree node ``clock_node_core_clk_011`` (24 tap
buffers of four regions, 129.6 fF, guides of 169 um on M4 and 233 um on M5) brings its taps
from 50 to 146 ps after the node, which the placement estimate did not show. The padding
set from the estimate therefore leaves up to 120 ps of skew between neighbouring taps, and
neither setup nor hold has room on those paths.

Detailed route and ECO
----------------------

Detailed routing took 3,906 s on 12 threads and left one marker, again an M2 spacing
against an obstruction at (171.82, 106.15), on ``u_pipeline/_00645_``.

On the extracted route the ECO read setup +2.6 ps and hold -56.5 ps. The shift session
listed 357 endpoints short of hold in shift. The functional mending went in four rounds
(369, 40, 36, 36 endpoints), leaving 36 endpoints short for want of setup room (31.7 to 80
ps), 62 of the 112 refusals on ``emit_req`` and 38 on ``bypass_state``. Of the shift
endpoints, 269 got delay cells and 88 were left, because the rule asks for room for one
cell more than the shortfall needs, and many of those were functional endpoints that the
functional rounds had just mended. The ECO rerouted 3,346 nets.

The ECO's extraction then read setup -226.9 ps and hold -22.5 ps: hold was mended, but
setup fell by 229 ps. Comparing the two SPEF files, 40 nets grew by more than 10 fF in the
ECO's new route, most of them long nets from the header FIFO and the P1 header into the
pipeline (``u_pipeline/net8725`` from 20.6 to 60.6 fF, a 391 ps wire arc afterwards). The
ECO's legalisation had moved neighbours of the new cells, whose nets were then rerouted
along with the new ones. ``ECO_REPAIR`` was set back to 0, and the routed database went
on unrepaired. A version of the ECO that locks every unchanged cell through the
legalisation rerouted 977 nets instead of 3,346. Its trial on this route (four threads,
in a scratch folder, outside ``make signoff``) left 915 violations after the first pass
(10,490 before) and one after the last, and its extraction read setup -13.1 ps and hold
-24.1 ps. That is still short of setup, so ``ECO_REPAIR`` stays 0, and the trial's figures
are not sign-off figures.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran at commit 4e67798, with ``ECO_REPAIR`` at 0.
``signoff run`` ended::

    SIGNOFF FAIL alphorn_rsc (not signed off): 23 passed; failed: drc; open: routing, slack,
      clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failed check is drc's pending row: the DRC now passes, and the row of run 11
had to go. It was removed in the next commit, and ``signoff run --only lock,drc`` then
passed both (drc 3 of 3 items, 410 s). Worst slack (ps) by mode and corner, with the failing endpoint
count::

    mode   corner   setup          hold
    func   SS       +2.6           -6.1 (4)
    func   TT       +167.0         -32.4 (33)
    func   FF       +214.8         -49.9 (85)
    shift  SS       +2,846.9       -6.1 (4)
    shift  TT       +3,067.3       -32.4 (32)
    shift  FF       +3,190.5       -61.4 (89)

Setup passes at every corner for the first time. The worst setup path is still the emit
buffer's read select (``eg_desc_entry[0]`` to ``m_axis_tdata[464]``). The shift misses of
run 11 (1,215 header FIFO to P0 endpoints at FF) are gone. What misses hold in both modes
now is the same small set: ``emit_req``, ``bypass_state`` and ``scheduler/expired``
endpoints between taps of the unbuffered H-tree node, where no delay cell had setup room.

Clock slew is over on 2 of 21,414 pins at TT (88.0 ps at
``u_header_rewriter/s3_header[586]``). The electrical check passes ``port_buffers`` and
every slew at SS and TT, and fails 5 pins at FF, the inputs of tap buffers on H-tree node
nets (325.4 ps at ``clock_tap_core_clk_r4_1_1/A``). LVS, equivalence, the RTL check,
gate-level simulation and crossings pass. IR drop is 1.87% on VDD and 1.52% on VSS, and
power 128.5 mW (estimates).

Own scripts (nominal, extracted)::

    domain    corner mode    sinks    min ps    max ps  skew ps insertion
    core_clk  SS  func    17216     395.4     505.1    109.7     505.1   FAIL
    cfg_clk   SS  func      152     379.7     412.8     33.1     412.8   pass
    mac_clk   SS  func     4059     380.7     442.2     61.5     442.2   FAIL
    core_clk  FF  func    17216     269.1     385.8    116.7     385.8   FAIL
    mac_clk   FF  func     4059     265.6     302.3     36.7     302.3   pass
    scan_clk  FF  shift   21428      82.9     408.0    325.1     408.0   FAIL

    SLVT cells (1089 of 98213)                1.11%        25% pass
    hold buffer area (12733 cells)            8.28%        10% pass
    macro 0.14%, shift 4.47%, divided 0.18%, other 3.48%
    utilization over the die L               59.21%        68% pass

The ``scan_clk`` rows take the divider flop (clocked ahead of the tree, 82.9 ps at FF) as
their earliest sink and count the 40 ps shift lag of ``mac_clk`` as skew, so they do not
measure what the shift mode needs. That is a weakness of the script, listed here and not
fixed. Scan shift passes (16 chains, 2,930 shifts), and so does the four-state reset
check. Cell area is 15,684.8 um2, and the die 54,663.6 um2. The routed tree was not broken
down by stage in this run (``flow/scripts/tree_stages.tcl`` was not run).

.. image:: run12_layout.png
   :width: 480

Before and after
----------------

=================================== ===================== =====================
figure                              run 11                run 12
=================================== ===================== =====================
setup, func SS                      -33.8 ps (31)         +2.6 ps
hold, func SS/TT/FF                 +15.0/-6.3/-31.8      -6.1/-32.4/-49.9
hold, shift SS/TT/FF                -34.3/-39.9/-46.0     -6.1/-32.4/-61.4
hold endpoints short, shift FF      1,215                 89
hold-buffer area                    7.11% (10,770)        8.28% (12,733)
SLVT share                          0.89%                 1.11%
overflow at global route            0                     0
router violations                   1                     1
DRC markers                         46 (M6, M7)           0
clock slew pins over at TT          3                     2
electrical slew pins over           4 at each corner      5 at FF
core_clk insertion / skew, SS       469.7 / 146.6 ps      505.1 / 109.7 ps
mac_clk insertion / skew, SS        431.8 / 72.1 ps       442.2 / 61.5 ps
cfg_clk insertion / skew, SS        330.2 / 32.9 ps       412.8 / 33.1 ps
cell area                           15,460.7 um2          15,684.8 um2
power (estimate)                    125.6 mW              128.5 mW
detailed route time                 3,466 s               3,906 s
=================================== ===================== =====================

What this run leaves open
-------------------------

- Hold in both modes on about 90 endpoints at FF, with no setup room for a delay cell.
  The cause is the H-tree: levels below node 2 are unbuffered, so one node drives up to
  24 tap buffers of four regions, and the padding set on the placement estimate does not
  hold on routed wires. Buffering every level and padding again on global-route
  parasitics is next (design review F4).
- The ECO's new route lengthened 40 long nets. With unchanged cells locked, a trial
  ended at setup -13.1 ps and hold -24.1 ps (own extraction), so the ECO stays off.
- Tap buffer inputs on the same node nets are at 325 ps of slew at FF, and two clock pins
  over 60 ps at TT.
- ``core_clk`` insertion is 505.1 ps at SS against the plan's 350 ps, and its skew 109.7
  ps against 80 ps.
- Clock nets above the leaves need M4 again at global routing, so the spacing rule does
  not reach most of their vertical runs (design review F5).
- One router marker on M2 at the same macro edge as in run 11.
- The shift-mode ECO list skips an endpoint unless its setup slack covers one cell more
  than its shortfall needs, which left 88 endpoints unmended in the trial.
