045: the top on run 044's slice with the routing stage's 30% margins (trial)
============================================================================

The top's stages from placement to final ran outside make with the flow's
settings on run 044's slice views, from run 043's scan database of the
top, in a copy of the build (four threads, eight for the routers). Their
scripts are those of commit 5d6e81d: the worktree stood at 9b3412b for
placement and the clock tree, whose scripts 5d6e81d leaves as they are,
and at 3c62d74 from the routing stage on, whose top scripts are
5d6e81d's. The slice views are those of
``flow/sce_slice/views.tcl`` at 9b3412b, which time the clock pin at 28 ps
of slew.

With run 044's slice the view's setup constraint of ``fmt_unload_valid``
is 24 ps shorter (63.3 ps against 87.5 ps at 10 ps of slew), and the top's
setup stays positive up to detailed routing::

    PLACE cells 16748 ... wns_ps 37.5
    CTS setup_wns_ps 18.2 setup_tns_ps 0.0 hold_wns_ps 14.4
    ROUTE_GLOBAL setup_wns_ps 17.7 setup_tns_ps 0.0 hold_wns_ps 11.7
    [INFO RSZ-0036] Found 485 capacitance violations.
    [INFO RSZ-0038] Inserted 368 buffers in 487 nets.
    ROUTE_REPAIRED setup_wns_ps 18.0 setup_tns_ps 0.0 hold_wns_ps 10.9
    ROUTE drc_violations 4
    ROUTE setup_wns_ps -4.5 setup_tns_ps -8.6 hold_wns_ps -27.0

The router's five passes left 8,146, 941, 427, 17 and 4 violations. On the
extracted wires two things were off:

- 69 pins were still over their capacitance limit, most of them slice
  outputs over 10 fF, although the repair on global routes had kept 30%
  below every limit and inserted 368 buffers for it. The estimate on
  global routes reads these nets well short of extraction; a margin on it
  does not hold the slice's outputs to their limit.
- Hold was -27.0 ps at FF between the two halves of the spine
  (``u_merge_centre/skid_data[30]`` clocked from tap 3 at 334.3 ps, to
  ``out_data[30]`` from tap 4 at 426.2 ps). The root's trunk to
  ``clock_tree_level1_1`` took 116.1 ps at FF and to ``clock_tree_level1_0``
  77.6 ps. In run 043 the two were 66.2 ps and 93.2 ps, the other way
  round. The H-tree is symmetric as placed, but its routed M6 trunk steps
  between the supply vias of the spine's straps and its two halves come
  out 27 to 38 ps apart at FF, differently in each run.

The ECO stage then resized or added 497 cells and rerouted 2,545 nets. Its
router reached 0 violations in its fourth pass (1,957, 111, 44, 0), without
DRT-1231, but timing stayed open::

    ECO drc_violations 0
    ECO setup_wns_ps -9.2 setup_tns_ps -18.0 hold_wns_ps -1.7
    FINAL cells 21638 area_um2 2744.1 slvt_pct 0.5

The worst setup path is the ``fmt_unload_valid`` input of slice 5, whose
budget counts from a register of tap 5 and whose capture is the slice's
own pin, both on the late half of the trunk. No sign-off ran on this top.

Picture: ``045-top-final.png``.
