Floorplan stages: the L die in OpenROAD 26Q2
============================================

These findings came from the first runs of the floorplan, pin and grid stages, made
on a smaller top with the same ports and the 14 macros while the RTL was being written.
Each fix is in the stages that run 1 and run 2 used.

Polygon die
-----------

OpenROAD 26Q2 takes a polygon for the die and the core in ``initialize_floorplan``
and cuts the rows to it, so the L is drawn as a polygon and no blockage stands in the
notch::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 690 polygon-aware rows for site asap7sc7p5t.
    [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices

The reported core area (``IFP-0102``) is that of the bounding box, and
``getDieArea`` returns the bounding box too. The stages read the L from
``getDieAreaPolygon`` and ``getCoreAreaPolygon``.

Rails on the notch's edge
-------------------------

With the core equal to the die, pdngen dropped the followpin rails that lie on the
notch's bottom edge, half outside the polygon, and left the top row under the notch
unpowered::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_378_4_6091/VDD at location (191.916um, 102.330um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rails on the outer edges had lost their vias as well (``PDN-0195``). The core
now stands 1.08 um (four rows, 20 sites) inside the die on every edge, and
``check_power_grid`` finds every shape of VDD and VSS connected.

Pins on the notch's edges
-------------------------

``place_pin -force_to_die_boundary`` moved the ingress pins to the bounding box's top
and right edges, inside the notch, where the global router then found no capacity::

    s_axis_tdata[200] 212208 186204 212232 186300
    comment: capacity:0 usage:6 overflow:6

Each pin is now given its centre just inside its edge, without that option, and lands
where it is asked to.

Macro grid
----------

The macro grid's M5 straps that fall on a macro's east edge meet the M4 supply pins
only in part, and pdngen inserts no via there (``PDN-0110``, one strap a macro). The
other straps over each macro connect it, and the grid check passes.
