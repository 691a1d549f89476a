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
