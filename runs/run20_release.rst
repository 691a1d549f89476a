Run 20: the clean-checkout run of the mended block, with the hold stage at the fast corner
=========================================================================================

Run 20 is ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit 6319e12
with an empty build folder, every stage from synthesis on, at the flow's thread counts
(six, twelve for routing), started at 07:22 UTC. During the global route the clone was
moved on to commit 3d92e30, whose two further commits change only the specification's
text, the four-state reset check and the cell-share script and its test, none of which a
layout stage reads; the sign-off run and the own scripts ran at 3d92e30. Against run 19
(commit 1b030de):

=============================== ====================================================
change                          run 20
=============================== ====================================================
DROPPED clear                   the count is cleared at an edge where the mac reset
                                stands and stood at the two edges before (run 19:
                                where it stands and stood two edges before, whatever
                                it was at the edge between)
Gray count check (RTL only)     armed from the third edge after the first reset that
                                it sees; synthesis removes it
``eco_hold`` stage              new between the ECO and the final views: hold read
                                at the fast corner alone, a delay cell in front of
                                each endpoint below 1 ps, the database saved ahead of
                                the extraction
hold-buffer share               counts the ``eco_hold`` stage's cells and lists hold
                                buffers by inserting stage as well as by cause
=============================== ====================================================

Stages up to routing
--------------------

Synthesis took 173 s (77,013 cells in ``runs/cell_count.rst``, run 19: 76,976 by
sign-off's count), placement 546 s. The tree stage (1,015 s) gave, on the placement
estimate::

    core_clk: 17219 sinks, 272.4 to 305.8 ps, median 287.6, first to 99th percentile 274.8 to 299.1
    mac_clk: 4061 sinks, 231.8 to 266.3 ps, median 245.1, first to 99th percentile 238.9 to 262.1
    cfg_clk: 154 sinks, 311.9 to 322.1 ps, median 319.2, first to 99th percentile 311.9 to 322.1

with setup +8.3 ps and hold +3.8 ps after its repair (run 19: +11.8 and +3.3 ps). Prewire
took 796 s, global routing 1,796 s (no overflow; setup +61.8 and hold -39.3 ps before its
repair, +61.8 and +5.0 ps after it), the shift-mode stage 102 s (717 endpoints mended from -10.9 ps) and
``grt_repair`` 189 s (+83.8 and +2.0 ps).
The detailed route took 5,305 s (run 19: 7,421 s) and ended at no marker after 13 passes::

    37781 3566 2112 115 28 19 19 5 4 4 4 0

The extraction took 80 s and the shift-mode hold session 117 s (648 endpoints short of
hold in shift, worst -30.6 ps).

ECO
---

On the extracted route the ECO read setup +43.2 ps and hold -30.6 ps (the shift-short
endpoints; run 19: +42.3 and -6.4 ps). The upstream hold mend put in 506 delay cells over
four rounds (520, 16, 5 and 3 endpoints), 131 shift-short endpoints got delay cells, the
test enable root was split in four, and the new cells were legalised with 48 keep-outs of
5 um around the prewired cells; the repair took 17 s. 1,256 nets were touched, and the
wires of a further 86,924 signal nets were taken off, their global routes kept.
The route then went::

    35374 3643 2271 200 33 27 27 0

to no marker in eight passes, without DRT-1231, and no antenna violation followed. On the
ECO's own extraction setup was +40.1 ps and hold +3.6 ps, above the limit of 0 ps, so no
further delay cell went in. The stage took 4,621 s (run 19: 6,598 s).

Hold at the fast corner alone
-----------------------------

The ``eco_hold`` stage read::

    eco_hold: hold 2.559466537834536 ps at the fast corner alone
    eco_hold: no delay cell needed

and then stopped with "invoked return outside of a proc": the path without delay cells
had never run, and the script runs at the top level, where ``return`` is refused. The
sign-off sequence went on without a final database, and every layout check failed to
start (``signoff sequence: 1 passed, 5 failed``). Commit 37db708 ends that path with
``exit`` once the database is saved; ``SIGNOFF_ARGS=--record make signoff`` was run again
in the same clone, moved on to 37db708, where every stage up to the ECO was up to date.
The second start read the same +2.56 ps, saved the ECO's database unchanged (67 s), and
final (95 s) and GDS (20 s) followed. The whole ``signoff run`` then gave::

    SIGNOFF PASS alphorn_rsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(slack 42 of 42, routing, DRC and LVS among them) and renewed ``runs/signoff.csv``, which
is committed with this record, as is ``runs/cell_count.rst``, which the run's report stage
wrote. The own scripts (clock, cell-share, scan-shift, reset check) had started and not
finished when the session ended, so their results on this layout are not known, and
``signoff run --release`` was not run.

Views
-----

``make views`` (``-o gds``, from a clone of commit 37db708 with this run's build
folder, beside the sign-off run) wrote the timing reports, one corner a session, before
the session ended::

    slack ss func setup worst 40.1 ps      slack ss func mac_clk to core_clk worst 104.3 ps
    slack tt func setup worst 94.1 ps      slack ff func mac_clk to core_clk worst 405.1 ps
    slack ff func setup worst 104.2 ps
    slack ss func hold worst 14.2 ps       slack ss shift hold worst 25.7 ps
    slack tt func hold worst 7.8 ps        slack tt shift hold worst 14.2 ps
    slack ff func hold worst 2.6 ps        slack ff shift hold worst 7.1 ps

These are the views' own figures with the hand-off SDC, not sign-off's; they are
estimates, since the SRAM models have only a typical view.
