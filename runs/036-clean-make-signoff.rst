036: make signoff from a clean checkout, both levels signed off
===============================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh clone of commit
0a12e08, with ``build/`` linked to an empty folder. That commit has the new
slice views (derates and pin slews, run 034), the top's taps balanced to the
slices' mean with SLVT delay buffers, and the top's stages reading their
port budgets after their parasitics (run 035). The run started at 09:58
and ended at 14:22 (4 h 24 min wall time). Other work shared the machine:
the trial of run 035 on four threads (10:03 to 12:15), timing sessions of
one or two threads (10:10 to 12:31, the probes and model check trials of
run 035), the slice's release run on six threads (12:40 to 13:07, beside
the top's routing and ECO) and the model check of this build on two
threads (13:35 to 14:03, beside the top's sign-off).

Parts as ``make signoff`` printed them::

    signoff slice-signoff  PASS 1778 s
    signoff slice-offlist  PASS 2 s
    signoff slice-vt       PASS 1 s
    signoff floorplan      PASS 5 s
    signoff slice-scan     PASS 82 s
    signoff four-state     PASS 111 s
    signoff top-signoff    PASS 3785 s
    signoff top-offlist    PASS 1 s
    signoff top-vt         PASS 1 s
    signoff flat-timing    PASS 1113 s
    signoff top-scan       PASS 265 s

The two verdicts::

    SIGNOFF PASS sce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no locked limits beside it, so ``lock`` is not applicable in
these runs; the release runs below, made from the project's own checkout on
the same build, compare them and pass. ``record`` writes the figures with
``--record`` and compares nothing.

Results
-------

The slice is the same as runs 028, 032 and 033 (its figures are identical).

.. list-table::
   :header-rows: 1

   * - figure
     - ``sce_slice``
     - ``sce_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, ``func``
     - +11.9 ps
     - +3.8 ps (``fmt_unload_valid[0]`` to ``u_slice_0``)
   * - setup at SS, ``shift``
     - +5,443.2 ps
     - +596.8 ps
   * - hold at FF, both modes
     - +10.4 ps
     - +10.5 ps (``pat_source_ready``)
   * - hold at SS
     - +42.9 ps
     - +30.4 ps
   * - static IR drop, VDD
     - 0.82%
     - 0.70%
   * - DRC
     - 0 on 36 of 144 windows
     - 0 on 256 of 1,278 windows
   * - router violations
     - 0
     - 0
   * - clock slew
     - 27.0 ps
     - 26.1 ps
   * - cells (placed), cell area
     - 38,674, 5,933.2 um²
     - 20,391, 2,597.4 um²
   * - mutants, all and control
     - 29 of 30 and 20 of 20
     - 30 of 30 and 18 of 20
   * - off the approved list, SLVT share
     - 0, 0.2%
     - 0, 0.1%

The top's setup is +3.8 ps (run 033: +0.6 ps). Its worst paths are still
the formatter's ``fmt_unload_valid`` inputs into slices 0 and 1, whose clock
pins arrive earliest after routing (228.6 and 229.5 ps at SS, the others
236.5 to 250.9 ps; all within 247.3 to 248.8 ps on the placement estimate).
The top's stages ran as in the trial of run 035 and gave the same figures:
clock tree setup +10.9 ps and hold +14.0 ps with 3,223 hold buffers, global
route +10.3 ps and +16.9 ps with no overflow, detailed route +5.2 ps and
+2.6 ps with 7 violations, ECO 155 cells changed and 993 nets rerouted to 0
violations, final +3.7 ps and +9.7 ps in the flow's session.

Own checks on this build
------------------------

- Flat timing of both netlists with each level's SPEF passes in both modes
  and corners: ``func`` setup +4.1 ps at SS (the ``fmt_`` inputs across the
  boundary), hold +10.4 ps at FF; ``shift`` hold +7.9 ps at FF (run 034's
  trial: -0.2 ps).
- Scan shift passes through the slice's 8 chains and the top's 72 chains.
- Four-state reset, floorplan check, off-list (0 at both levels) and Vt
  mix (SLVT 0.2% and 0.1%) pass.
- The model check (``scripts/model_check.sh``, run by hand on this build
  while the top's sign-off ran, two sessions at a time on one thread each)
  passes:
  at SS setup and FF hold every port group agrees with flat timing within
  4.4 ps, with the port budgets counted from the clock source; no row fails
  flat and passes on the model. With run 032's views in place of this
  build's, on the same top and flat sessions, it fails with 34 rows over
  the tolerance, the largest ``rec_`` input setup at SS, 72.2 ps over flat.
  The table is in the integration notes (section Slice timing model
  against flat timing).

Hand-off
--------

``make handoff HANDOFF_RUN=run036`` ran in the clone on this build after
the make run, in 4 min 25 s (the top's views included). It wrote 25 files,
458,210,392 bytes, with the manifest, at commit 0a12e08:

- ``sce_slice``: 12 files, 174,174,575 bytes (GDS, LEF, Liberty at SS, TT
  and FF, netlists with and without supply pins, SPEF, two SDC, the cell
  reports);
- ``sce_top``: 11 files, 284,024,272 bytes (GDS with the slice merged, LEF,
  Liberty at SS and FF, netlists, SPEF, two SDC, the cell reports);
- both: the approved cell list and its script, 11,545 bytes.

The netlists with supply pins have 199,387 (slice) and 684,159 (top)
instances, each with its VDD and VSS connection. The SRAM is referenced
without layout in both GDS files.

Release runs
------------

``signoff run --release`` ran from the project's checkout with ``build/``
linked to this run's build:

- ``sce_slice``: SIGNOFF PASS (29 passed, ``lock`` and ``record``
  included; not applicable: frozen, antenna, rebuilt, levels, faults),
  1,604 s.
- ``sce_top``: SIGNOFF PASS (30 passed, ``lock``, ``levels``, ``goals``
  and ``record`` included; not applicable: frozen, antenna, rebuilt,
  faults), 2,973 s (15:31 to 16:21 in a later session, on twelve
  threads with nothing beside it). A first attempt, started after the make
  run, had passed every check up to LVS and mutants when its session ended
  it in the DRC deck, and gave no verdict. The last lines of the run::

      PASS  drc          3 of 3 items passed, 2957 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS sce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  ``levels`` reads the slice's release report (PASS), and ``record``
  compares the 16 recorded figures with run 036's, all equal.

The release notes (Release 1.0) are made from this run.

The picture of the top is ``runs/036-top-final.png``.
