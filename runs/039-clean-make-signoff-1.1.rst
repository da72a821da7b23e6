039: make signoff of release 1.1 from a clean checkout, both levels signed off
=============================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once on a fresh worktree of
commit fba0f55 (flow inputs of 028dfa0), with ``build/`` linked to an empty
folder, at the start of a session and with nothing else running on the
machine. It built both 1.0 levels, the patched copy and its synthesis, ran
the change stage and the timing stage on the 1.0 final slice, streamed the
top's GDS again with the changed slice, and signed off both 1.1
configurations with the own checks. It started at 06:47:20 and ended at
11:46:40 (4 h 59 min wall time, ``real 299m19.755s``), exit status 0.

Parts as ``make signoff`` printed them::

    signoff part four-state: PASS 79 s
    signoff part floorplan: PASS 7 s
    signoff part slice-scan: PASS 66 s
    signoff part chain-growth: PASS 10 s
    signoff part slice-signoff: PASS 1688 s
    signoff part slice-vt: PASS 1 s
    signoff part slice-offlist: PASS 2 s
    signoff part top-scan: PASS 261 s
    signoff part flat-timing: PASS 1180 s
    signoff part model-check: PASS 1483 s
    signoff part top-signoff: PASS 4238 s
    signoff part top-offlist: PASS 1 s
    signoff part top-vt: PASS 1 s

The two verdicts::

    SIGNOFF PASS sce_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sce_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The worktree has no locked limits beside it, so ``lock`` is not applicable
in these runs. ``record`` wrote the figures to ``runs/signoff.csv`` and
compared nothing. The release runs (``signoff run --release``), which
compare the locked limits and these figures, have not been run yet.

The change
----------

The change and timing stages gave the figures of run 038 trial 3 again,
line for line (the slice flow repeats at a fixed thread count)::

    ECO cells_added 349 repair_cells 87 fillers_removed 1847 fillers_added 229
    ECO 1.0 cells moved or resized 0, fillers removed 1847, fillers added 229
    ECO rerouting 8293 nets
    ECO 716 blockages beside clock trunk wires
    ECO drc_violations 0
    ECO setup_wns_ps -2.3 setup_tns_ps -2.3 hold_wns_ps 10.4
    ECO clock_arrival_change_ps late 3.15 early 1.72 worst u_align/g_entry[5].entry[157]$_DFF_P_/CLK
    ECO longest_chain_before 942 after 950
    TIMING round 0: 1 paths under 5.0 ps, 6 cells swapped
    TIMING setup_wns_ps 9.9 setup_tns_ps 0.0 hold_wns_ps 10.4
    TIMING shift setup_wns_ps 24.8 hold_wns_ps 10.4

The router converged in its fifth pass (7,539, 454, 297, 8, 0 violations);
its DRT-1231 fallback did not run. The picture
``039-slice-change.png`` shows the slice with the new cells in red.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sce_slice`` (1.1)
     - ``sce_top`` (1.1, on the changed slice's views)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - frozen
     - 349 cells added, 6 resized (SLVT twins), 0 moved, 0 removed, 7,385 nets rerouted; pins, pin order, outline, placement unchanged
     - 25 of 25 items; no cell added, moved or removed, no net rerouted
   * - setup at SS, ``func``
     - +10.1 ps (``fmt_unload_valid`` to ``u_unload_gate/u_gate/ENA``)
     - +3.8 ps
   * - setup at SS, ``shift``
     - +5,440.3 ps
     -
   * - hold at FF, both modes
     - +10.4 ps
     - +10.4 ps (recorded ``hold_slack_ns`` 0.010446)
   * - hold at SS
     - +42.9 ps
     -
   * - flat timing, both netlists with SPEF
     - setup +3.0 ps (``func``, SS), +596.8 ps (``shift``, SS); hold +10.4 ps (``func``, FF), +8.4 ps (``shift``, FF)
     -
   * - static IR drop, worst rail
     - 0.82%
     - passes (2 of 2 items)
   * - DRC deck
     - 0 on 36 of 144 windows
     - passes (3 of 3 items, 4,229 s)
   * - router violations
     - 0
     - 0
   * - clock slew
     - 48.1 ps at TT, at a new ``disable_inverted`` flop (limit 60 ps; 1.0: 27.0 ps)
     -
   * - longest scan chain
     - 950 (1.0: 942)
     -
   * - cells, cell area
     - 39,028 instances, 5,982.7 um² (sign-off)
     - 2,597.4 um²
   * - off the approved list, SLVT share
     - 0, 0.2%
     - 0 (top-offlist PASS), top-vt PASS
   * - coverage, lines and branches
     - 100%, 99.5%
     -
   * - mutants, all and control
     - 29 of 30, 20 of 20
     -

The model check of the changed slice's views against flat timing passes
(1,483 s); the largest optimistic difference at SS setup is 4.4 ps
(``fmt_unload_valid``, ``u_slice_7``). SS hold through the slice's outputs
reads up to 21.8 ps more slack on the model, as in 1.0.

The largest 1.0 clock-arrival change, 3.15 ps late, misses the change's
2 ps target (design review R13). The new flops' clock slew, 48.1 ps at TT,
is within the limit but well above the 1.0 tree's 27.0 ps.

Open
----

- ``make handoff HANDOFF_RUN=run039`` on this build, from a checkout of
  9e717bf (the same flow inputs), wrote the 1.1 views in 92 s: 25 files,
  459,635,999 bytes (slice 12 files, 175,178,021 bytes; top 11 files,
  284,446,433 bytes; the cell list and its script). The top's SS and FF
  models were written on the changed slice's views first.
- ``signoff run --release`` has not been run at either level.
- ``.ci/run`` has not been trial-run on the 1.1 tests.
