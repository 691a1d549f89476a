=========================
alphorn-rsc release notes
=========================

Changes after release 1.1
=========================

The faults of release 1.1 listed below are mended in the RTL, the constraints and the flow.
They are not yet released. Run 20, a clean-checkout ``SIGNOFF_ARGS=--record make signoff``
of commit 6319e12 (``runs/run20_release.rst``), laid the block out again. The whole
``signoff run`` passes on it (28 checks; hold +2.2 ps worst, setup +40.1 ps), and so do the
cell-share script, the scan shift and the four-state reset check, but the project's clock
report fails: ``scan_clk`` spreads 83.4 ps at FF in shift, against the specification's
80 ps, because the clock padding, sized on the placement estimate, left one tap's groups
late and the ``mac_clk`` near registers early. The ``clock_trim`` stage below is the mend;
no release is made until the trimmed layout passes the whole sign-off sequence.

- Flush scheduler: round robin starts after the context picked last however long
  nothing was due. It picks the lowest due context above the last pick, else the lowest
  due context, and its position moves only with a pick; release 1.1 lost the position in
  every cycle with nothing due above it, so a round after an idle spell began at the
  lowest due context. The wrap no longer costs an idle cycle.
- DROPPED: a mac or core reset no longer changes the Gray-coded count in many bits under
  the ``cfg_clk`` synchronizer. Ingress raises a hold flag at the reset's first edge,
  which crosses beside the count, and clears the count only at a ``mac_clk`` edge where
  the reset stands and stood at the two edges before; DROPPED reads 0 while the register
  block sees the flag. Release 1.1 could return a torn count (1 or 3 from 2, 7 from 4)
  across a mac reset. The RTL's Gray check on the count is armed from the third edge after
  the first reset that it sees, and synthesis removes it.
- Constraints: the ``mac_clk`` to ``core_clk`` bound is 750 ps, from what the FIFO read
  side does: the head register captures an entry one ``core_clk`` period after the
  pointer synchronizer's first stage took its pointer, and the bound takes both clocks'
  skew limit, the setup uncertainty and the first stage's sampling window from that
  period. Release 1.1's 1000 ps counted none of them.
- Tests: an order check in the case format, with the round-robin sequence at the end of
  the ordering run; DROPPED read back to back across mac resets in the reset_mac run; an
  RTL assertion on the Gray count; a second run of the four-state reset check from a
  glitching mac reset start with a nonzero dropped count; a test of the clock trim rules
  with four broken copies that must fail. The latency case sets the scheduler's position
  before each round of its last section, which had relied on the old restart.
- Documents: the mac reset window and the register write timing corrected, and twelve
  gaps closed in the interface and the specification.
- Flow: two stages after the ECO. ``clock_trim`` reads the ECO's extraction at SS alone
  and sets the clock delay cells again where the placement estimate left a group late or
  the ``mac_clk`` near registers early, then routes the block again. ``eco_hold`` reads hold
  at the fast corner alone, as sign-off does, and puts delay cells in front of endpoints
  below 1 ps.
- Own scripts: the hold-buffer share counts the ``eco_hold`` stage's cells and lists hold
  buffers by the stage that inserted them as well as by cause.
- Views: the timing reports give the worst ``mac_clk`` to ``core_clk`` slack and its
  three worst paths.


Release 1.1
===========

Release 1.1 hands off run 18 of the run records, the block ``alphorn_rsc`` in ASAP7 at
1.0 GHz at the slow corner, and closes release 1.0's one miss: every clock now reaches
its registers within the specification's insertion delay. The layout, its views and the
recorded figures were built from a clean checkout of commit ff5a5c1 with an empty build
folder. The release commit adds the run record, the documents and the figures that the
recorded run wrote to ``runs/signoff.csv``; it changes no file that the flow or the
constraints read.

What changed since release 1.0
------------------------------

- The clock distribution: the five-level H-tree gave way to three buffered levels below
  each trunk (root buffers at the distribution point, branch drivers and taps), the
  trunks and root nets are routed first on M6 and M7 and fixed there, the ``mac_clk``
  registers beside the mux have a distribution of their own from the trunk's start, and
  the ``mac_clk`` shift balance is set on its late registers. The change had the review
  of one reviewer with the requirements and the plan (design review H1 to H9 and I1 to
  I4).
- The own clock script measures ``scan_clk`` in shift mode over the chain registers,
  with the divider flop left out, and fails on a bad input in CI.
- The tree stage connects the supplies of its last delay cells.
- The ECO after routing routes every signal net that is not prewired again on its
  global route, keeps its new cells 5 um from the prewired cells while they are
  legalised, and mends hold once more if its own extraction reads it below zero (it did
  not in run 18). Runs 16 and 17 had kept 68 and 87 router markers after the ECO.

What was run
------------

- ``SIGNOFF_ARGS=--record make signoff`` from a clean clone of commit ff5a5c1 with an
  empty build folder (run 18, ``runs/run18_release.rst``): every layout stage, then
  ``signoff run`` whole, then the own scripts, in 273 minutes. ``signoff run`` gave::

      SIGNOFF PASS alphorn_rsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  and ``scripts/clock_report``, ``scripts/cell_share``, ``scripts/scan_shift`` and the
  four-state reset check passed (``signoff sequence: 6 passed, 0 failed``).
- ``make views`` on the same layout: GDS, abstract LEF, netlist, SPEF, hand-off SDC of
  both modes, and Liberty and timing reports at SS, TT and FF in both modes.
- ``signoff run signoff/alphorn_rsc.toml --release`` on a clean clone of commit
  a86135a, which adds to ff5a5c1 only the recorded ``runs/signoff.csv``, the layout
  picture and one paragraph of the integration notes, with run 18's build folder::

      SIGNOFF PASS alphorn_rsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
- Local CI (``bash .ci/run`` on a clean clone of ff5a5c1): 8 passed.

Not run for this release: flat timing of the block inside a NIC top, and an IR analysis
with the top's feed points.

Figures
-------

All from run 18; timing, power and IR rest on SRAM models with only a typical view, so
they are estimates.

=================================== ==========================================
figure                              run 18
=================================== ==========================================
setup, func SS / TT / FF            +31.6 / +98.7 / +112.5 ps (TT and FF on the
                                    output ``cfg_phase``; registers +186.6 and
                                    +237.9)
hold, func SS / TT / FF             +9.8 / +8.8 / +4.2 ps
hold, shift SS / TT / FF            +9.8 / +8.8 / +4.2 ps
clock insertion, SS                 ``core_clk`` 320.7, ``mac_clk`` 267.6,
                                    ``scan_clk`` 337.0 ps (limit 350),
                                    ``cfg_clk`` 323.8 ps (limit 420)
clock skew, SS                      ``core_clk`` 43.6, ``mac_clk`` 32.8,
                                    ``cfg_clk`` 33.3, ``scan_clk`` 49.6 ps
                                    (limit 80; ``scan_clk`` 64.9 at FF)
mean clock arrival in the views, SS ``core_clk`` 285, ``mac_clk`` 238,
                                    ``cfg_clk`` 306, ``scan_clk`` 301 ps
clock slew, TT                      51.3 ps at most (limit 60)
static IR drop, VDD / VSS           1.56% / 1.52% (limit 2%)
hold-buffer area                    5.46% of cell area (limit 10%)
SLVT share                          4.45% of cells (limit 25%)
power on the workload               127.7 mW
router markers, DRC, LVS            0, clean, clean
cell area, die area                 15,184.6 um2, 54,663.6 um2
=================================== ==========================================

Open items
----------

- ``cfg_clk`` registers lead the ``core_clk`` registers by about 22 ps at FF, against
  the plan's 0 to 40 ps after (25 ps after at SS); hold is met with delay cells
  (design review G3 and H4).
- The padding below the taps is sized on the placement estimate (G4); the final
  ``core_clk`` skew is 43.6 ps at SS against 80.
- The near ``mac_clk`` registers trail the rest at SS and lead at FF by about 13 ps
  (I1).
- Static IR drop of 1.56% is over the block's 1% share of the integration notes'
  budget.
- The four-state reset check passes the power-up release only because Icarus takes an
  ``if`` with an unknown condition as false.
- The cell count is 54% above the plan's estimate.

Integration: the NIC top balances its clocks to the views' mean arrivals (integration
notes, section Clocks), which are lower than release 1.0's by 141 ps for ``core_clk``
and 207 ps for ``mac_clk`` at SS.


Release 1.0
===========

Release 1.0 hands off run 14 of the run records, the block ``alphorn_rsc`` in ASAP7 at
1.0 GHz at the slow corner. The layout and its views were built at commit a7fa9de,
and ``make signoff`` ran there. The release commit, tagged ``v1.0``, adds the run records
and documents, the figures that the recorded run wrote to ``runs/signoff.csv``, and the
own row of ``signoff/pending`` under a key without a colon; it changes no file that the
flow or the constraints read. ``signoff run --release`` was run again on the release
commit itself.

The design is not signed off. The sign-off command passes, but the project's own clock
script fails the specification's insertion delay limit, which stays open after three
attempts.

What was run
------------

- ``SIGNOFF_ARGS=--record make signoff`` at commit a7fa9de: every layout stage from the
  power grid on (synthesis, floorplan, macros and pins up to date from run 11), then
  ``signoff run`` whole, then the own scripts. ``signoff run`` gave::

      SIGNOFF PASS alphorn_rsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The own scripts: ``scripts/cell_share``, ``scripts/scan_shift`` and the four-state
  reset check passed, and ``scripts/clock_report`` failed, so ``make signoff`` ended in
  failure (5 steps passed, 1 failed).
- ``signoff run signoff/alphorn_rsc.toml --release`` on the same layout, after the
  recorded run had written ``runs/signoff.csv``::

      SIGNOFF PASS alphorn_rsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``make views`` on the same layout: GDS, abstract LEF, netlist, SPEF, hand-off SDC of
  both modes, and Liberty and timing reports at SS, TT and FF in both modes
  (``runs/run14_views.rst``).

Not run for this release: ``make signoff`` from a clean checkout in one go (the stages
before the power grid were up to date from run 11 in the build folder, and their inputs
are unchanged since), and flat timing of the block inside a NIC top.

Figures
-------

All from run 14; timing, power and IR rest on SRAM models with only a typical view, so
they are estimates.

=================================== ==========================================
figure                              run 14
=================================== ==========================================
setup, func SS / TT / FF            +11.7 / +181.4 / +230.0 ps
hold, func SS / TT / FF             +17.2 / +8.7 / +2.7 ps
hold, shift SS / TT / FF            +17.2 / +9.9 / +4.4 ps
clock skew, SS                      ``core_clk`` 70.3, ``mac_clk`` 49.0,
                                    ``cfg_clk`` 32.4 ps (limit 80)
clock insertion, SS                 ``core_clk`` 479.6, ``mac_clk`` 485.3 ps
                                    (limit 350: miss), ``cfg_clk`` 406.5 ps
                                    (limit 420)
clock slew, TT                      49.9 ps at most (limit 60)
static IR drop, VDD / VSS           1.56% / 1.52% (limit 2%)
hold-buffer area                    4.58% of cell area (limit 10%)
SLVT share                          0.61% of cells (limit 25%)
power on the workload               124.7 mW
router markers, DRC, LVS            0, clean, clean
cell area, die area                 14,903.8 um2, 54,663.6 um2
=================================== ==========================================

Open items
----------

- Clock insertion delay of ``core_clk`` and ``mac_clk`` over 350 ps at SS and TT. The
  NIC top balances its clocks to the views' mean arrivals (integration notes, section
  Clocks), which are 426 and 445 ps at SS.
- ``cfg_clk`` registers about 65 ps ahead of the ``core_clk`` registers at FF, against
  the plan's 0 to 40 ps after; hold is met with delay cells up the data paths.
- The own clock report's ``scan_clk`` rows count the divider flop and the ``mac_clk``
  shift lag as skew.
- The four-state reset check passes the power-up release only because Icarus takes an
  ``if`` with an unknown condition as false.
- The cell count is 54% above the plan's estimate.
