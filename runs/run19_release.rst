Run 19: the clean-checkout run for release 1.2, with three faults mended
=======================================================================

Run 19 is ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit 1b030de
with an empty build folder, every stage from synthesis on, at the flow's thread counts
(six, twelve for routing), started at 23:20 UTC. Against run 18 (commit ff5a5c1) the
flow and its settings are the same; the RTL and the functional SDC differ:

=============================== ====================================================
change                          run 19
=============================== ====================================================
flush scheduler                 round robin keeps the last pick over idle cycles: the
                                lowest due context above it, else the lowest due
                                context (run 18: the position was lost in every cycle
                                with no due context above the last pick)
DROPPED                         ingress raises a hold flag at a reset's first edge and
                                clears the count two ``mac_clk`` edges later; the flag
                                crosses beside the count (33-bit synchronizer) and
                                DROPPED reads 0 while it is seen
``mac_clk`` to ``core_clk``     750 ps with ``-ignore_clock_latency`` (run 18: 1000 ps),
bound                           from the head register's capture one period after the
                                pointer synchronizer's first stage, less both skew
                                limits, the setup uncertainty and 60 ps for the first
                                stage
=============================== ====================================================

The run was started once at 23:19 from commit 8bb40b1 and stopped in synthesis after a
minute, because two RTL comments about the mends were not yet true; 0cb33da and 1b030de
change those comments only.

Stages up to routing
--------------------

Synthesis took 211 s (76,976 cells by sign-off's count, run 18: 77,115), synthesis to
stitching 921 s. The tree stage (952 s) gave, on the placement estimate::

    core_clk: 17219 sinks, 280.0 to 309.2 ps, median 293.6, first to 99th percentile 283.4 to 306.4
    mac_clk: 4061 sinks, 236.8 to 267.0 ps, median 245.4, first to 99th percentile 240.0 to 264.1
    cfg_clk: 154 sinks, 307.6 to 334.6 ps, median 322.7, first to 99th percentile 307.7 to 334.6

with setup +11.8 ps and hold +3.3 ps after its repair (run 18: +10.0 and +3.8 ps). The two
new ``mac_clk`` registers are the DROPPED hold flag and its delay, and the two new
``cfg_clk`` registers its synchronizer. Prewire took 712 s, global routing 1,671 s (no
overflow; setup +66.1 and hold -39.8 ps before its repair, +66.1 and +5.0 ps after it),
the shift-mode stage 102 s (804 endpoints mended from -16.5 ps) and ``grt_repair`` 180 s
(+80.3 and +4.9 ps). The detailed route took 7,421 s and ran all of its 20 passes::

    38504 3548 2087 145 32 31 30 30 15 15 15 8 6 6 2 1 1 75 10 10 8

(the last four after antenna repair), leaving 8 markers, which the ECO's whole route
takes up. Run 18's route had left none after 4,917 s. The extraction took 57 s and the
shift-mode hold session 111 s (418 endpoints short of hold in shift, worst -22.5 ps).

On the routed extraction before the ECO, the ``mac_clk`` to ``core_clk`` paths met their
new bound at SS with 112.1 ps to spare (OpenSTA on ``11_route.odb`` with
``11_route.spef`` and the func SDC, slow corner)::

    Startpoint: u_header_fifo/entry_data[976]$_DFF_P_ (mac_clk)
    Endpoint: u_pipeline/has_timestamp$_DFF_P_ (core_clk)
    750.0 max_delay, 112.1 slack (MET)

and the ``mac_clk`` to ``cfg_clk`` paths had 807.2 ps to spare against 1000 ps. The
sign-off checks ``structure`` and ``crossings``, run on a copy of the routed database in
place of the final one, passed (7 of 7 and 6 of 6 items).

ECO
---

On the extracted route the ECO read setup +42.3 ps and hold -6.4 ps (run 18: +25.9 and
-8.0 ps). 17 shift-short endpoints got delay cells, the test enable root was split in
four, and the new cells were legalised with 48 keep-outs of 5 um around the prewired
cells; the repair took 15 s. 864 nets were touched, and the wires of a further 87,238
signal nets were taken off, their global routes kept. The route then went::

    [INFO DRT-0199]   Number of violations = 36280.
    [INFO DRT-0199]   Number of violations = 3872.
    [INFO DRT-0199]   Number of violations = 2246.
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 markers after the route

in twelve passes, without DRT-1231, so no mend round ran; the later passes ran on one
thread for about eight minutes each. No antenna violation followed. On the ECO's own
extraction setup was +35.5 ps and hold +4.2 ps, above the limit of 0 ps, so no further
delay cell went in. The stage took 6,598 s (run 18: 4,095 s), final 110 s and GDS 28 s.

Sign-off of the ECO's result
----------------------------

``signoff run`` within ``make signoff`` ended::

    SIGNOFF FAIL alphorn_rsc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.000609 ns (at least 0), s_axis_tuser[19] to u_ingress/first_user[19]$_DFF_P_/D; 12 of 46058 endpoints miss, by 0.00334 ns in all

Every other check passed, lock included (the clone could reach the locked limits). Worst
slack (ps) by sign-off's figures::

    mode   corner   setup     hold
    func   SS       +35.5     +12.7
    func   TT       +89.5     +10.0
    func   FF       +102.8    -0.6
    shift  SS       +879.7    +12.7
    shift  TT       +902.3    +10.0
    shift  FF       +911.0    +4.2

The 12 endpoints are ingress input registers (``s_axis_tuser`` to ``first_user``) timed
against the port's hold budget at FF. The ECO had read hold at +4.2 ps with the slow and
the fast corner in one session, where the ports' reference arrival does not follow the fast
corner alone; sign-off loads one corner at a time. Run 18 passed the same budget with
4.2 ps to spare. Router markers 0, DRC (116 of 580 windows) and LVS clean, static IR drop
1.560% (10.9 mV), power 127.7 mW, clock slew 49.6 ps, cell area 15,165.5 um2 (estimates
where they rest on the SRAM models). Mutants 28 of 30 and 18 of 20, coverage 99.8% of lines
and 99.3% of branches, and the bench, gate-level simulation, equivalence and crossings
passed. ``make signoff`` ended ``signoff sequence: 5 passed, 1 failed`` at 05:17 UTC, after
357 minutes.

The own scripts passed on this layout::

    core_clk  SS  func    17216     278.9     316.1     37.2     316.1    80   350 spef      pass
    cfg_clk   SS  func      154     298.8     326.1     27.3     326.1    80   420 spef      pass
    mac_clk   SS  func     4061     227.2     273.5     46.3     273.5    80   350 spef      pass
    core_clk  TT  func    17216     224.7     262.2     37.5     262.2    80   350 spef      pass
    cfg_clk   TT  func      154     219.7     245.2     25.5     245.2    80   420 spef      pass
    mac_clk   TT  func     4061     172.0     219.9     47.9     219.9    80   350 spef      pass
    core_clk  FF  func    17216     195.4     238.5     43.1     238.5    80   350 spef      pass
    cfg_clk   FF  func      154     175.9     200.5     24.6     200.5    80   420 spef      pass
    mac_clk   FF  func     4061     141.6     191.3     49.7     191.3    80   350 spef      pass
    scan_clk  SS  shift   21319     279.6     332.3     52.7     332.3    80   350 spef      pass
    scan_clk  TT  shift   21319     210.4     274.5     64.1     274.5    80   350 spef      pass
    scan_clk  FF  shift   21319     171.2     247.9     76.7     247.9    80   350 spef      pass

    SLVT cells (4446 of 91662)                4.85%        25% pass
    hold buffer area (7999 cells)             5.38%        10% pass
    utilization over the die L               58.05%        68% pass

and so did scan shift through the 16 chains and the four-state reset check. The
``mac_clk`` registers spread by 46.3 ps at SS (run 18: 32.8 ps); the earliest is a DROPPED
count flop (``u_ingress/dropped_count[10]``), and why it sits early was not examined.
``scan_clk`` at FF spreads by 76.7 ps against 80.

.. image:: run19_layout.png
   :width: 480

Views
-----

``make views`` (``-o gds``, from a clone of commit 7f81188 with this run's build folder,
beside the sign-off run) built every view; the abstract check passed with 1,291 pins.
Its timing reports, one corner a session, read::

    slack ss func setup worst 35.5 ps      slack ss func mac_clk to core_clk worst 111.5 ps
    slack tt func setup worst 89.5 ps      slack tt func mac_clk to core_clk worst 299.8 ps
    slack ff func setup worst 102.8 ps     slack ff func mac_clk to core_clk worst 407.0 ps
    slack ss func hold worst 12.7 ps
    slack tt func hold worst 10.0 ps
    slack ff func hold worst -0.6 ps total -3.3 ps endpoints 12

the same hold miss as sign-off's. The ``mac_clk`` to ``core_clk`` paths (FIFO entries to
the head register) meet their 750 ps bound with 111.5 ps to spare at SS; the worst runs
from ``u_header_fifo/entry_data`` to ``u_pipeline/has_timestamp``.

``runs/signoff.csv``, which the recorded run wrote in its clone, is not committed, since the
run is not signed off; the file keeps release 1.1's figures (run 18).

Hold at the fast corner alone: the ``eco_hold`` stage
------------------------------------------------------

The new stage (``flow/eco_hold.tcl``, block ``eco hold`` of ``flow/config.mk``) runs
between the ECO and the final views, on the ECO's database and extraction, with only the
fast corner loaded and the functional SDC. It was run from a clone of the later commits
with this run's build folder, every earlier stage up to date. It read::

    eco_hold: hold -0.6092487649853003 ps at the fast corner alone
    eco_hold: u_ingress/first_user[19]$_DFF_P_/D from s_axis_tuser[19], -0.6 ps
    ...
    eco_hold: u_ingress/first_user[44]$_DFF_P_/D from s_axis_tuser[44], 1.0 ps
    eco_hold: 27 endpoints below 1 ps
    eco_hold: 27 delay cells, 54 nets routed again

the sign-off figure to the digit, and 27 endpoints below its 1 ps margin, all ingress
input registers (``first_user`` and ``first_data``). The first three trials stopped on
script faults (a pin property, a box method, the tool's numbering of new net names), each
mended in its own commit; the fourth stopped in the detailed route with DRT-1231 on a scan
enable pin of an emit buffer flop, a net that it had not touched, as the ECO's route has
before. The stage now takes such a net's wires off and routes again, as the ECO does; the
fifth trial did so for ``scan_enable_chain5_17``, and its route went 33, 1, 1, 0 in 26
minutes. The stage (commit 2f1f741) ended::

    eco_hold: 0 markers after the route
    eco_hold: hold 1.081676419426648 ps and setup 102.84306780643782 ps at the fast corner after the route
    stage eco_hold: done in 2562 s

with no antenna violation; final took 76 s and GDS 22 s. ``signoff run --only
slack,routing`` on that result (output in ``build/signoff_eco_hold``) ended ``SIGNOFF
FAIL ... failed: routing``. Slack passed, 42 of 42 items, with these worst slacks (ps)::

    mode   corner   setup     hold
    func   SS       +35.6     +12.7
    func   TT       +90.5     +10.0
    func   FF       +102.9    +1.0
    shift  SS       +879.7    +12.7
    shift  TT       +902.3    +10.0
    shift  FF       +911.0    +4.2

Routing failed, 5 of 16 items, with 41,366 lines of markers in Min_Area and
Corner_Spacing rules on M2 to M7 over nets all across the block (for example ``rules/Min_Area/M2:
26645``), where run 19's ECO result had passed with none. As read, the cause is the
stage's order: it extracted parasitics before saving its database, and extraction drops
the router's patches (the ECO and ``flow/final.tcl`` save first for that reason). The
stage now saves ahead of extraction; that change has not been run. The whole sign-off
run, the own scripts and the views were not run on this result, and it is not signed
off.
