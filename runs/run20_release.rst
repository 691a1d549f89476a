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

(slack 42 of 42, routing, DRC and LVS among them) and renewed ``runs/signoff.csv``, as the
report stage renewed ``runs/cell_count.rst``. The own scripts had started and not finished
when the session ended.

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

The whole sign-off sequence
---------------------------

``SIGNOFF_ARGS=--record make signoff`` was run again in the same clone, moved on to commit
e1bde10 (records and documents only), with every layout stage up to date. ``signoff run``
gave the same verdict and figures (SIGNOFF PASS, 28 checks, hold +2.2 ps worst, setup
+40.1 ps), and ``runs/signoff.csv`` came out unchanged. Of the own scripts, the cell-share
script, the scan shift (16 chains, 2,930 shifts) and the four-state reset check (both
runs) passed, and the clock report failed on one row::

    domain    corner mode    sinks    min ps    max ps  skew ps insertion skew<  ins< status
    core_clk  SS  func    17216     270.2     333.0     62.8     333.0    80   350 pass
    mac_clk   SS  func     4061     230.7     269.1     38.4     269.1    80   350 pass
    mac_clk   FF  func     4061     141.3     190.0     48.7     190.0    80   350 pass
    scan_clk  SS  shift   21319     283.2     349.3     66.1     349.3    80   350 pass
    scan_clk  TT  shift   21319     211.7     288.0     76.3     288.0    80   350 pass
    scan_clk  FF  shift   21319     171.0     254.4     83.4     254.4    80   350 FAIL

so ``make signoff`` ended with ``signoff sequence: 5 passed, 1 failed``: ``scan_clk``
spread 83.4 ps at FF in shift against the 80 ps limit, and its latest register reached
349.3 ps at SS against 350. Run 19's rows were 52.7 ps (76.7 at FF) and 332.3 ps.

Cause, as read on the final extraction (probes outside the flow, SS and FF one at a time,
derates removed as the clock report removes them):

- Late end: one ``core_clk`` tap (``clock_tap_core_clk_21``) drives six delay cells, one in
  front of each of six gated groups (84 registers of the header rewriter's third and fourth
  stages). Its net is long enough that the delay cells see 90 ps of input slew and take
  37 ps each at SS; the groups arrive at 324.7 to 333.0 ps at SS against a domain median of
  295.0 ps and a 99th percentile of 316.5 ps. On the tree stage's estimate the domain ended
  at 305.8 ps, and the route already gave 332.0 ps before the ECO, so the padding, sized on
  the estimate (design review G4), is what overshoots.
- Early end: the 73 registers of the ``mac_clk`` near distribution (the DROPPED count and
  its Gray copy, the mac reset synchronizer and the clear delay among them), padded at their
  root by four delay cells, arrive at 231.3 to 237.6 ps at SS against a median of 248.6 ps,
  and at 141.3 to 145.5 ps at FF against 177.7 ps: the delay cells speed up from SS to FF
  more than the wires of the rest of the tree (design review I1). In shift they are
  ``scan_clk``'s earliest registers.

Clock trim
----------

Commit 063e8d8 and its three follow-ups add the stage ``clock_trim`` between the ECO and
``eco_hold`` (``flow/clock_trim.tcl``, rules in ``flow/scripts/clock_trim_rules.tcl``,
tested by ``tests/clock_trim``). On the ECO's extraction at SS alone without derates, it
takes out the delay cell of each group whose registers all arrive after the domain's 99th
percentile, where that brings them nearer the median, and adds delay cells in front of the
near root while each brings its registers nearer the median. On run 20 it read::

    clock_trim: core_clk before, 17216 sinks, 270.2 to 333.0 ps, median 295.0, 99th percentile 316.5
    clock_trim: mac_clk before, 4061 sinks, 230.7 to 269.1 ps, median 248.6, 99th percentile 265.0

and took out eleven delay cells (the six of tap 21, two more ``core_clk`` groups at 317.6 to
320.2 ps and three ``mac_clk`` groups at 266.9 to 269.1 ps), and put one in front of the
near root (73 registers at a mean of 236.0 ps, cells of 19.7 ps). ``insert_buffer`` refused
the near root's input on the routed block (RSZ-3017), and the root is dont_touch, so the
cell is made by odb with the root's dont_touch released for that edit alone.

The first trial routed only the seven touched clock nets: after a DRT-1231 on a scan enable
pin and the route again, 18 markers stayed after 20 passes (15 shorts between the rerouted
tap nets and signal wires beside them), and the stage stopped. The stage now takes the wires
off every signal net that is not prewired and routes the block again on its global routes,
as the ECO does.

The second trial (commit da9a950) routed the whole block again after the edits: the route
went::

    35348 3628 2051 113 17 7 3 1 1 0

to no marker in ten passes (about 75 minutes at twelve threads), and no antenna violation
followed. The filler placement after it had not ended after 90 minutes, in odb's name
lookup as the tool created each filler, and the session was stopped, with nothing saved.
Removing and placing the ECO database's 117,169 fillers again in a fresh session took 2 s
each, so commit 9992caf moves filler placement out of the editing stages: ``clock_trim``
and ``eco_hold`` route without fillers, and the final stage removes and places them in a
session of its own before it writes its views.

A third start of the stage at commit 9992caf, in the same build folder, had finished the
first two passes of its whole route (35,348 markers after the first, as in the second
trial) when the session ended; its database was not saved. ``eco_hold``, final, GDS, the
whole sign-off sequence, ``make views`` and ``signoff run --release`` have not been run on
a trimmed layout.
