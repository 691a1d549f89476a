Run 3: setup repair at placement
================================

Run 2 left ``core_clk`` 310 ps short. A trial of ``repair_timing -setup`` on run 2's
placed database brought the worst slack from -308.6 ps to -199.5 ps in its first 60
moves and then stalled near -193 ps for 370 more, at about a second a move::

       Iter   | Removed | Resized | Inserted | Cloned |  ...  |    WNS   |   StTNS    |
           0* |       0 |       0 |        0 |      0 |  ...  | -308.623 |   -22454.4 |
          60* |       0 |      54 |        6 |      0 |  ...  | -199.490 |   -18231.1 |
         430* |       3 |     156 |       18 |     12 |  ...  | -195.217 |   -17723.7 |

The placement stage therefore ends with ``repair_timing`` limited to 100 moves
(``PLACE_REPAIR_ITERATIONS``), followed by detailed placement. Run 3 used it, with the
RTL of the same afternoon.

========== ============ ============ ============ ========= ========= ==========
run        core_clk WNS mac_clk WNS  cfg_clk WNS  hold      overflow  util.
========== ============ ============ ============ ========= ========= ==========
run 2      -310.4 ps    -90.1 ps     +544.1 ps    -10.5 ps  57        53.7 %
run 3      -192.8 ps    -83.8 ps     +494.1 ps    -10.0 ps  31        53.7 %
========== ============ ============ ============ ========= ========= ==========

``core_clk`` TNS went from -44.2 ns to -11.6 ns. What is left is logic depth in the
RTL, which repair cannot reach. The ten worst ``core_clk`` endpoints all start at the
FIFO read pointer (``u_header_fifo/rd_binary``), go through the 864-bit read mux and
the header parse, and end in the P1 registers of ``u_pipeline`` (``p1_closes_alone``,
``p1_byte_room``, ``p1_next_seq``), at -181 to -193 ps. The worst ``mac_clk`` path
still counts ``s_axis_tkeep`` bits after the 580 ps input delay into
``u_header_fifo/entry_data`` (-76.5 ps), and the state RF read enable misses by
113.9 ps. Registering the keep bits before the count, and reading the FIFO head from a
registered copy rather than through the pointer's mux, are the RTL changes that the
paths point to.

The stages took 152 s for synthesis, 106 s for floorplan to scan, 520 s for placement
with repair, 15 s for stitching and 97 s for the report, about 15 minutes.

.. image:: run3_place.png
