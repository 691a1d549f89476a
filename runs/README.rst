Runs
====

The flow through global placement is run by ``make report`` from the repository's
root, and the rest of the layout by ``make gds``. ``make check`` holds the placed
result to the floorplan and scan targets. Each stage
keeps its database under ``build/flow/alphorn_rsc/`` and runs again only when the hash
of its input files and its settings changes. Every figure below is from the slow corner
with placement parasitics and ideal clocks, in the func mode with the func SDC (5%
derates, 10% on the typical-only macros, and the specified uncertainty). Hold is the
worst over the slow and fast corners with ideal clocks up to run 5, and with the
built tree in run 7, where setup is after global-route repair and hold is after the
tree stage's repair. Runs 8 and 10 to 14 give the sign-off run's figures instead, with extracted
parasitics and propagated clocks (hold the worst over every corner and both modes), and
their DRC count is the detailed router's.

============================================== ========= ======================== ======== ========= ======== ======= ==========
run                                            stage     WNS core/mac/cfg (ps)    TNS (ns) hold (ps) overflow DRC     area (um2)
============================================== ========= ======================== ======== ========= ======== ======= ==========
`run 1 <run1_baseline.rst>`_                   placement -883.2 / -200.2 / +485.3 -439.4   -10.9     not run  not run 23,593
`run 2 <run2_timing_driven.rst>`_              placement -310.4 / -90.1 / +544.1  -45.7    -10.5     57       not run 23,799
`run 3 <run3_place_repair.rst>`_               placement -192.8 / -83.8 / +494.1  -12.9    -10.0     31       not run 23,802
`run 4 <run4_latest_rtl.rst>`_                 placement -43.5 / +129.0 / +422.8  -2.5     -9.5      16       not run 24,052
`run 5 <run5_latest_rtl.rst>`_                 placement -2.2 / +154.4 / +444.5   -0.005   -10.0     15       not run 23,992
`run 6 <run6_clock_tree.rst>`_                 tree      trees only, no repair    n/a      n/a       not run  not run n/a
`run 7 <run7_first_pass.rst>`_                 grt       -30.5 (all clocks)       -0.054   -282.7    0        not run not read
`run 8 <run8_first_signoff.rst>`_              sign-off  -75.9 / +126.6 / +291.2  -5.886   -269.5    0        1,879   26,624
`tree 1 <tree1_designed_trees.rst>`_           tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 2, build 7 <tree2_insertion.rst>`__      tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 2, build 8 <tree2_insertion.rst>`__      tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 2, build 9 <tree2_insertion.rst>`__      tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 2, build 10 <tree2_insertion.rst>`__     tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 2, build 11 <tree2_insertion.rst>`__     tree      stopped while padding    n/a      n/a       not run  not run n/a
`tree 2, build 12 <tree2_insertion.rst>`__     tree      +2.0 (all clocks)        0.0      +3.3      not run  not run 25,348
`tree 2, build 13 <tree2_insertion.rst>`__     tree      +10.1 (all clocks)       0.0      +3.6      not run  not run 25,304
`run 9 <run9_tree.rst>`_                       grt       -18.6 (all clocks)       -0.383   +2.3      0        not run not read
`run 10 <run10_route.rst>`_                    sign-off  -76.3 (all clocks)       -2.569   -186.1    0        49      25,299
`run 11 <run11_route.rst>`_                    sign-off  -33.8 (all clocks)       -0.346   -46.0     0        1       26,319
`run 12 <run12_route.rst>`_                    sign-off  +2.6 (all clocks)        0.000    -61.4     0        1       26,543
`run 13 <run13_route.rst>`_                    sign-off  +15.6 (all clocks)       0.000    +2.5      0        1       25,777
`run 14 <run14_route.rst>`_                    sign-off  +11.7 (all clocks)       0.000    +2.7      0        0       25,762
`tree 3, t1 <tree3_shallow.rst>`__             tree      stopped while padding    n/a      n/a       not run  not run n/a
`tree 3, t2 <tree3_shallow.rst>`__             tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 3, t3 <tree3_shallow.rst>`__             grt       trees only, no repair    n/a      n/a       0        not run n/a
`run 15 <run15_route.rst>`_                    sign-off  +49.1 (all clocks)       0.000    +4.8      0        0       25,930
`tree 3, t4 <tree3_shallow.rst>`__             tree      trees only, no repair    n/a      n/a       not run  not run n/a
`tree 3, t5 <tree3_shallow.rst>`__             tree      trees only, no repair    n/a      n/a       not run  not run n/a
`run 16 <run16_route.rst>`_                    sign-off  +26.3 (all clocks)       0.000    +4.9      0        68       25,859
`run 17 <run17_release.rst>`_                  sign-off  +26.1 (all clocks)       0.000    +5.0      0        87       25,859
`run 18 <run18_release.rst>`_                  sign-off  +31.6 (all clocks)       0.000    +4.2      0        0       25,859
`run 19 <run19_release.rst>`_                  sign-off  +35.5 (all clocks)       0.000    -0.6      0        0       25,840
`run 20 <run20_release.rst>`_                  sign-off  +40.1 (all clocks)       0.000    +2.2      0        0       25,823
============================================== ========= ======================== ======== ========= ======== ======= ==========

In tree 2, builds 12 and 13, setup and hold are after the tree stage's own repair, at placement
parasitics with the trunk and H-tree nets estimated at their rule. Area is the standard
cells (taps included) and the macros. Utilization over the L was
54.2% in run 1, 53.7% in runs 2 and 3 and 53.5% in runs 4 and 5. The floorplan stages' own findings are in
``floorplan.rst``.

The cells of each unit at synthesis are in ``cell_count.rst``.

``scripts/check_floorplan`` passed on the databases of runs 2 to 5. On run 2's
database with one state RF moved into the notch (``tests/cases/macro_in_notch.tcl``) it failed, as it must::

    FAIL macro u_pipeline/g_state_file\[0\].state_file/u_macro at 264.742 149.810 to 273.102 183.410 is outside the L
    FAIL macro u_pipeline/g_state_file\[0\].state_file/u_macro at 264.742 is off the site grid
    FAIL macro u_pipeline/g_state_file\[0\].state_file/u_macro at 149.810 is off the row grid
    FAIL macro u_pipeline/g_state_file\[0\].state_file/u_macro has no 10 um channel inside the L on its pin side
    check_floorplan: 4 failures

The routing experiment that put the ingress pins on tracks is in ``pins_notch.rst``, and the
cause of run 8's failing RTL comparison in ``rtl_check.rst``.
