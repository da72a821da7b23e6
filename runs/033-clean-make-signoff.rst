033: make signoff from a clean checkout (DRC fixed, a stale pending row)
=======================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit
0b48ecf, with ``build/`` linked to an empty folder. That commit draws the
top's H-tree at three times the minimum width on M6 and M7, the fix for the
DRC markers of run 032. The run started at 03:10 and ended at 08:15 (5 h
5 min wall time). From 03:26 on, trials of the next views (run 034) ran by
hand beside it on four threads, so its stages ran slower than alone.

Parts as ``make signoff`` printed them::

    signoff slice-signoff  PASS 2132 s
    signoff slice-offlist  PASS 2 s
    signoff slice-vt       PASS 2 s
    signoff floorplan      PASS 4 s
    signoff slice-scan     PASS 78 s
    signoff four-state     PASS 115 s
    signoff top-signoff    FAIL 4667 s
    signoff top-offlist    PASS 1 s
    signoff top-vt         PASS 1 s
    signoff flat-timing    PASS 1506 s
    signoff top-scan       PASS 333 s

The two verdicts::

    SIGNOFF PASS sce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's failure
-----------------

The deck found no marker in its 256 windows, so the row for the M6.W.3
markers of run 032 covered nothing, and the command fails such a row::

    FAIL  drc          3 of 4 items passed, 4658 s
        fail pending/*: nothing fails under the pending row sce_top:drc: remove the row

Every other check of the top passed, the deck included. The row is now
removed. The verdict stays FAIL for this run, because the row was part of
the commit that it built, and the top is not signed off by it.

Results
-------

The slice is the same as runs 028 and 032 (the same hashes of its final
netlist and DEF).

.. list-table::
   :header-rows: 1

   * - figure
     - ``sce_slice``
     - ``sce_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (stale pending row)
   * - setup at SS, ``func``
     - +11.9 ps
     - +0.6 ps (``fmt_unload_valid[6]`` to ``u_slice_6``)
   * - hold at FF, both modes
     - +10.4 ps
     - +8.9 ps
   * - static IR drop, VDD
     - 0.82% from the M5 pins
     - 0.70% from the M9 pins
   * - DRC
     - 0 on 36 of 144 windows
     - 0 on 256 of 1,278 windows
   * - cells (placed)
     - 38,674
     - 20,113
   * - mutants, all and control
     - 29 of 30 and 20 of 20
     - 30 of 30 and 18 of 20
   * - off the approved list, SLVT share
     - 0, 0.2%
     - 0, 0.1%

The top's setup fell from +14.5 ps (run 032) to +0.6 ps. The slice clock
pins now spread over 222.7 ps (slices 6 and 7) to 257.6 ps (slice 3),
against 222.7 to 231.8 ps in run 032, with the four west slices the late
ones. Under the wider rule the router left M6 on part of the trunk, which
has 41.9 um on M4, 18.0 um on M5 and 238 vias, against 13.7 um, 4.0 um and
104 vias in run 032. Which part of the trunk that is, and whether it makes
the west half slow, has not been traced::

    ROUTE setup_wns_ps -6.5 setup_tns_ps -12.9 hold_wns_ps -10.6 hold_with_scan_ps -10.6
    ECO rerouting 2305 nets
    ECO drc_violations 0
    FINAL setup_wns_ps 15.1 setup_tns_ps 0.0 hold_wns_ps 1.2 hold_with_scan_ps 1.2

The ECO stage repaired the routed top (532 cells new, resized or moved) and
rerouted it to 0 violations. The flow's final stage reads +15.1 ps of
setup, and the sign-off's slack check +0.6 ps, each in its own session.

Own checks
----------

- Scan shift through every chain passes on the routed databases: 8 chains
  in the slice (78 s) and 72 chains at the top (333 s).
- Flat timing of both final netlists with their SPEF passes in both modes
  and corners: setup +5.7 ps at SS (the formatter inputs) and hold +6.7 ps
  at FF in ``func``, and +5.1 ps of hold at FF across the slice boundary in
  ``shift`` (``test_si``).
- The four-state simulation and the floorplan check pass, and both levels
  have no off-list instance.

Both levels' figures were written to ``runs/signoff.csv`` by this run
(``--record``).

Hand-off views
--------------

``make handoff HANDOFF_RUN=run033`` then ran on the same clone and build
(after the recorded ``runs/signoff.csv`` was put back to the commit's, so
that the tree was clean). It built the top's views (the only ones missing)
and wrote ``build/handoff`` in 3 min 5 s::

    HANDOFF sce_slice_pg.v: 199387 instances, 199387 VDD and 199387 VSS connections
    HANDOFF sce_top_pg.v: 684556 instances, 684556 VDD and 684556 VSS connections
    HANDOFF both         2 files         11545 bytes
    HANDOFF sce_slice   12 files     173918749 bytes
    HANDOFF sce_top     11 files     284210472 bytes
    HANDOFF total       25 files     458140766 bytes
    HANDOFF run033 at 0b48ecf37464fc326776c62bd01e8d257a5f2b0f written to /var/cache/sce_clean33/build/handoff in 61 s

The top's GDS holds the slice's 1,077,668 elements, and the SRAM is
referenced without layout, as in every run. The cell reports in the folder
give 0 off-list instances and 0.1% SLVT (27 of 20,113 cells) for the top.
These are the views of a build whose top is not signed off, and whose
slice views are the old ones.

Not checked
-----------

- ``lock`` is not applicable in a clone outside the project's own
  location. ``signoff lock`` passes on the repository.
- The DRC deck checks a drawn sample of windows at each level.
- This build uses the slice views of commit 0b48ecf, whose errors against
  flat timing are in run 034's record. Flat timing passes, so no violation
  is hidden on this build.
- The trunk's detour is read from the final DEF. Why the router left M6
  there has not been traced.
