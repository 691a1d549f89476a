Run 17: the clean-checkout run for release 1.1
==============================================

Run 17 is ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit d97a038
with an empty build folder, every stage from synthesis on, at the flow's thread counts
(six, twelve for routing), beside other work on the same machine. Against run 16
(commit f4a54e4, built from run 15's placement) the flow differs in two ways:

=============================== ====================================================
setting                         run 17
=============================== ====================================================
tree stage                      ``global_connect`` after its last delay cells, so
                                that the prewire stage's dont_touch no longer leaves
                                a cell without supplies (run 16: grid and IR failed)
ECO route                       up to 20 passes (run 16: 8), then up to two rounds in
                                which the nets of the markers left lose their wires
                                and are routed again, 30 passes each
=============================== ====================================================

Stages up to routing
--------------------

Synthesis to stitching took 1,087 s. The tree stage (1,399 s) reproduced run 16's tree
figure for figure, on the same estimate::

    core_clk: 17219 sinks, 283.3 to 310.5 ps, median 295.5, first to 99th percentile 286.1 to 307.8
    mac_clk: 4059 sinks, 238.9 to 266.1 ps, median 243.1, first to 99th percentile 239.7 to 260.9
    cfg_clk: 152 sinks, 296.2 to 329.9 ps, median 326.3, first to 99th percentile 296.2 to 329.8

with setup +10.0 ps and hold +3.8 ps after its repair, and the same hold need by cause
(5,326 endpoints, 554.6 um2 against a budget of 1,424.7 um2). The prewire stage took
874 s. Global routing (2,396 s) ended with no overflow and read setup +63.1 ps and hold
-34.3 ps before repair and +85.1 and +5.0 ps after it, as in run 16; the shift-mode stage
(148 s) and ``grt_repair`` (224 s) followed. Detailed routing took 5,888 s and left no
marker::

    [INFO DRT-0199]   Number of violations = 38789.   (pass 1; run 16: 38793)
    [INFO DRT-0199]   Number of violations = 3653.
    [INFO DRT-0199]   Number of violations = 2122.
    [INFO DRT-0199]   Number of violations = 151.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The first pass differs from run 16's by four markers, so the two routes are not the same
from there on. The only change in the flow before it is the tree stage's
``global_connect``, which connects the supply pins of its last delay cells; the two
databases were not compared.

The routed tree
---------------

``flow/scripts/tree_stages.tcl`` on the extracted route (``11_route.spef``), one corner a
session, no derate::

    corner slow
    core_clk: 17217 sinks, 87.2 to 319.4 ps, median 294.7, first to 99th percentile 281.4 to 309.0
    mac_clk: 4059 sinks, 234.9 to 268.0 ps, median 244.3, first to 99th percentile 237.2 to 263.8
    cfg_clk: 152 sinks, 290.5 to 323.9 ps, median 320.1, first to 99th percentile 290.6 to 323.8
    corner fast
    core_clk: 17217 sinks, 53.0 to 235.3 ps, median 214.9, first to 99th percentile 199.2 to 229.2
    mac_clk: 4059 sinks, 150.2 to 186.8 ps, median 174.2, first to 99th percentile 153.8 to 183.9
    cfg_clk: 152 sinks, 167.6 to 197.0 ps, median 192.9, first to 99th percentile 167.8 to 196.9

(The earliest ``core_clk`` sink is the divider flop, clocked ahead of the tree.) By
stage as the script splits them, in ps. The script counts a delay cell between a tap and
its gate into the distribution and one behind the gate into the gate stage, and the
``cfg_clk`` path from the ``core_clk`` pin as pins, trunk, divider and gate:

================ ======== ======= ============ ============= =============
register, corner pins and trunk   distribution gate, pads    arrival
                 mux                           and leaf
================ ======== ======= ============ ============= =============
budget, SS       30       60      165          30            285 (latest)
core median, SS  29.6     60.4    151.9        52.7          294.7
core latest, SS  29.6     60.3    150.8        78.6          319.4
mac median, SS   29.7     62.0    119.4        33.3          244.3
mac latest, SS   29.7     62.0    112.9        63.5          268.0
core median, FF  17.2     51.8    120.6        25.2          214.9
core latest, FF  17.2     51.8    146.9        19.4          235.3
mac median, FF   17.2     52.3    85.2         19.5          174.2
mac latest, FF   17.2     52.3    80.0         37.3          186.8
================ ======== ======= ============ ============= =============

``cfg_clk`` (median register, pins 52.0, trunk 71.3, divider 99.5, gate 97.4 ps at SS)
trails the ``core_clk`` median by 25.4 ps at SS (320.1 against 294.7 ps) and leads it
by 22.0 ps at FF (192.9 against 214.9 ps), as in run 16.

ECO
---

On the extracted route the ECO read setup +25.9 ps and hold -8.0 ps (run 16: +26.6 and
-8.0), and the shift-mode session listed 351 endpoints short of hold in shift (run 16:
352). 51 shift-short endpoints got their delay cells, the test enable root was split in
four, and the repair took 18 s. The reroute of 783 nets went 898 and 81 markers in its
first two passes and then stopped in the third with DRT-1231 on the same scan enable pin
as in run 16 (``u_header_fifo/entry_data[2775]``'s SE, on ``scan_enable_chain12_0``).
The stage took that net's wires off and routed again: 994, 175, 166, 91, then 87 for the
remaining passes up to the twentieth. The first mend round took the wires off the 85
signal nets in those markers and routed again: 920, 143, 109, 90, 89, 89, then 87 to the
end of its passes, the same count. The second round, from the same 87 markers and 85
nets, went 907, 120, 95, then 87 again. No antenna violation followed, and the ECO ended
at setup +26.1 ps and hold +5.0 ps on its own extraction with 87 markers, in 9,712 s
(run 16: 4,986 s); the two rounds took about 85 minutes of it. Final and GDS took 136 s.

The 87 markers after the first mend round (41 shorts, 24 end-of-line keep-outs, 12
spacing, 7 end-of-line spacing, two cut shorts, one cut spacing) lie on M2 to M4, 36 of
them within 8 um of the ``mac_clk`` root buffers at (169.9, 101.6) um beside the notch's
inner corner, 9 within 8 um of the test enable root buffer at (138.3, 81.0) um, and the
rest spread over the header FIFO and emit buffer rows between y = 80 and 118 um. 37 of the
87 involve a net of a delay cell that the ECO put in. A probe outside the flow on run 16's
ECO database found the same band: its markers fell in 10 um bins with 58 to 74% of the
bin under cells, against 42% on average over the die, though the densest bins (up to
81%) had none. Near the ``mac_clk`` roots the root nets' wires are routed first and
fixed (prewire stage), and the nets of two ECO delay cells (``hold_mend_30_25623033``
in 8 markers, ``hold_mend_20_3423158`` in 6) are shorted there within 3 um of the roots;
none of the markers names a root net, and whether the
fixed wires take the tracks that the shorted nets need was not checked. The run 16 probe
that cleared its 68 markers in one round started from a different route; on run 17 the
round reproduces the same count, so the rounds as written do not remove these markers.

Own scripts
-----------

The clock script on the final layout and its extraction (nominal), run beside ``make
signoff`` on the same files::

    core_clk  SS  func    17216     276.7     320.9     44.2     320.9    80   350 spef      pass
    cfg_clk   SS  func      152     290.5     323.9     33.4     323.9    80   420 spef      pass
    mac_clk   SS  func     4059     234.8     267.7     32.9     267.7    80   350 spef      pass
    core_clk  TT  func    17216     227.0     261.9     34.9     261.9    80   350 spef      pass
    cfg_clk   TT  func      152     211.3     242.2     30.9     242.2    80   420 spef      pass
    mac_clk   TT  func     4059     183.2     214.9     31.7     214.9    80   350 spef      pass
    core_clk  FF  func    17216     196.8     235.3     38.5     235.3    80   350 spef      pass
    cfg_clk   FF  func      152     167.6     197.0     29.4     197.0    80   420 spef      pass
    mac_clk   FF  func     4059     150.2     186.6     36.4     186.6    80   350 spef      pass
    scan_clk  SS  shift   21317     287.4     337.2     49.8     337.2    80   350 spef      pass
    scan_clk  TT  shift   21317     221.9     274.3     52.4     274.3    80   350 spef      pass
    scan_clk  FF  shift   21317     180.0     244.7     64.7     244.7    80   350 spef      pass
    clock_report: pass

(columns: clock, corner, mode, registers, earliest, latest, skew, insertion, skew limit,
insertion limit, parasitics, verdict; ps). The figures are within 0.6 ps of run 16's.
The cell-share script::

    SLVT cells (4090 of 91827)                4.45%        25% pass
    hold buffer area (8126 cells)             5.46%        10% pass
    utilization over the die L               58.09%        68% pass
    macro 0.49%, shift 2.73%, divided 0.13%, other 2.12%

.. image:: run17_layout.png
   :width: 480

Sign-off
--------

``signoff run`` within ``make signoff`` ended::

    SIGNOFF PASS alphorn_rsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Grid and IR pass, so the tree stage's ``global_connect`` removed run 16's failure: static
IR drop 1.559% (10.9 mV) on VDD and 1.52% (10.6 mV) on VSS against 2%, both at the state
RF ``u_pipeline/g_state_file[1]`` (estimate). Routing, DRC (the deck ran on 116 of the
die's 580 windows) and LVS pass with the router's 87 markers in place, as they did with
run 16's 68, so sign-off does not see them. Clock slew is at most 51.95 ps at TT over
21,414 pins, and port skew passes in every domain (``mac_clk`` 21.6 ps at SS and 22.5 ps at
FF, against 64).
Worst slack (ps), every endpoint met::

    mode   corner   setup          hold
    func   SS       +26.1          +9.4
    func   TT       +185.7         +9.1
    func   FF       +237.2         +5.0
    shift  SS       +2,976.6       +9.4
    shift  TT       +3,177.4       +9.1
    shift  FF       +3,278.9       +5.0

Power is 127.7 mW (estimate) and cell area 15,184.6 um2. ``runs/signoff.csv`` now holds
run 17's figures (from the recorded run). After ``signoff run`` the sequence ran the own
scripts again on the final files: the clock script, the cell-share script, scan shift and
the four-state reset check passed, and ``make signoff`` ended ``signoff sequence: 6
passed, 0 failed`` after 426 minutes in all, at the flow's thread counts on a machine that
also ran other work.

Before and after
----------------

=================================== ===================== =====================
figure                              run 16                run 17
=================================== ===================== =====================
setup, func SS                      +26.3 ps              +26.1 ps
hold, func SS/TT/FF                 +9.3/+9.0/+4.9        +9.4/+9.1/+5.0
hold-buffer area                    5.46% (8,125)         5.46% (8,126)
router markers after the ECO        68                    87
ECO time                            4,986 s               9,712 s
static IR drop, VDD                 not measured          1.56%
sign-off verdict                    FAIL (grid, ir)       PASS, 27 checks
=================================== ===================== =====================

What this run leaves open
-------------------------

- 87 router markers after the ECO, which sign-off's checks pass. A layout with them is
  not released, so release 1.1 is not declared on this run. Leads, none yet tested: the
  DRT-1231 that stops the ECO's first route on the same scan enable pin in runs 16 and
  17 (the flop did not move, and the nearest new cell stands 2 um away); the ECO's delay
  cells beside the fixed root wires of ``mac_clk``; and the mend round's incremental
  global route, which reported one overflow in its second round and wrote that report to
  a file named ``}`` in the working folder, since the call gives it no file name.
- A probe outside the flow, rerouting the 87 marker nets of run 17's ECO database in a
  session of its own, had not ended its first pass when this record was written.
- ``signoff run --release``, ``make views``, the integration notes' new arrivals and the
  release notes wait for a layout without markers.
