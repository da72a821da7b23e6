042: the slice with slew repaired on global routes at a 30% margin
==================================================================

Run 041's slice missed the 320 ps slew limit on 45 pins at SS and 90 at
FF, on long select nets whose slew the global-route estimate put at 275 ps
and extraction at 339 ps. The routing stage now repairs slew on global
routes with ``repair_design -slew_margin 30`` (commit e5908d5). Run 042
ran that stage and the ones after it on run 041's clock tree database, in
a copy of the build on a worktree of e5908d5 (``make -o 6_cts.odb
slice-views``, 81 min, the routing stage on four threads).

The repair buffered 30 nets and resized 3 cells. The router's passes left
11,749, 1,551, 1,269, 267, 44, 41, 41 and 0 violations. On the extracted
wires the ECO stage found nothing to repair::

    ROUTE_REPAIRED cells 38523 area_um2 5967.7 slvt_pct 0.2
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 25.6 setup_tns_ps 0.0 hold_wns_ps 8.2
    ECO_BEFORE slew_violations 0
    ECO nothing to repair

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - run 041
     - run 042
   * - cells after repair on global routes
     - 38,490
     - 38,523
   * - slew violations on extracted wires
     - 90 pins (SS and FF)
     - 0
   * - router violations
     - 0
     - 0
   * - setup, hold at the final stage
     - +27.8 ps, +6.5 ps
     - +25.6 ps, +8.2 ps
   * - mean register insertion (SS view)
     - 315.6 ps
     - 314.1 ps

``signoff run -j 10 signoff/sce_slice.toml`` on that build (its own
``--out``, 660 s, from the worktree of e5908d5, so ``lock`` was not
applicable) passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup at SS is +6.7 ps (``func``, ``fmt_unload_valid`` to the unload clock
gate) and +5,449.7 ps (``shift``), hold +9.0 ps at FF and +40.0 ps at SS,
IR drop 0.84%, DRC 0 and router 0, with 38,977 placed cells (5,987.5 um²),
clock slew 27.1 ps and 51.98 mW. Mutants in the slice's draw catch 29 of
30 and 19 of 20, with the two survivors of doc/checks.rst.

This slice is not yet the signed-off slice of the current sources. Its
stages up to the clock tree come from run 041, the top has not been built
on its views, and no clean ``make signoff`` has made it.
