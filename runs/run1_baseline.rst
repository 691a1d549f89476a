Run 1: first placement of the full RTL
======================================

The first run took the full RTL through every stage up to the placed and stitched
database, with the clock at 1.0 ns. Synthesis gave 77,936 cells and 19,268 flops
(``cell_count.rst`` has the count of that day's later run). The outline came out at
282.3 by 188.2 um.

Global placement was run with ``-skip_io``, which turns the timing-driven and
routability-driven modes off without a message. The placer log shows neither mode's
lines, and the ports' nets were ignored while cells were spread.

The worst ``core_clk`` path runs from the FIFO read pointer through the read mux into
``p1_window`` and carries ten BUFx2 in series, each with a fanout of ten::

    10   17.4   82.6 1105.9 ^ u_pipeline/_5639_/Y (BUFx3_ASAP7_75t_L)
    10   15.9   56.5 1162.3 ^ u_pipeline/_5640_/Y (BUFx3_ASAP7_75t_L)
    ...
    10    9.0   53.8 1663.6 ^ u_pipeline/_6419_/Y (BUFx2_ASAP7_75t_L)
                     -883.2   slack (VIOLATED)

These are ABC's fanout buffers, strung in series rather than built as trees. The worst
``mac_clk`` path starts at ``s_axis_tkeep`` with its 580 ps input delay and counts the
keep bits combinationally into ``u_header_fifo/entry_data`` (about 770 ps of adders),
which is an RTL matter.

The global route for the congestion figure ran over ten minutes in extra iterations and
was stopped, so this run has no overflow figure. A scan enable net of 19,342 pins, which
``repair_design`` leaves alone because case analysis holds it, was among the nets that
it struggled with.

Fixes for run 2: ``-skip_io`` dropped (the pins are fixed before placement), ABC's
buffers removed before placement so that ``repair_design`` rebuilds them as trees, port
buffers added, a scan enable buffer tree built along the chains, and the congestion
estimate limited to three extra global-route iterations.

========== ============ ============ ============ ========= =============
run        core_clk WNS mac_clk WNS  cfg_clk WNS  hold      utilization
========== ============ ============ ============ ========= =============
run 1      -883.2 ps    -200.2 ps    +485.3 ps    -10.9 ps  54.2 %
========== ============ ============ ============ ========= =============

Slack is at the slow corner from placement parasitics with ideal clocks, func mode.
Hold is the worst over both corners with ideal clocks. No detailed route was run, so
there is no DRC count.

.. image:: run1_place.png
