041: make signoff of the mended sources, the slice misses slew
==============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a worktree of commit
9d7ba0a with ``build/`` linked to an empty folder, apart from the slice's
stages up to its clock tree, which a first start of the same command at
d57f177 had made (those two commits have the same RTL, constraints and
flow). Before the slice's sign-off began, the worktree moved to fa5d6bd,
and before the top's sign-off its ``tb/`` and ``doc/`` were taken from
8c2198f. Those commits change only the bench, the model, the cases and the
documents, none of which a flow stage reads. The run's ``runs/signoff.csv``
was not taken into the project, because the slice does not pass.

Slice
-----

The slice closed timing and routing in the frozen outline, and its
sign-off failed on one check::

    FAIL  electrical   7 of 13 items passed, 145 s
        fail slew/func/SS: 45 pins over; worst u_sequencer/_4192_/A1 0.3394 ns (at most 0.32)
        fail slew/func/FF: 90 pins over; worst u_sequencer/_4192_/A1 0.3627 ns (at most 0.32)
    SIGNOFF FAIL sce_slice (not signed off): 26 passed; failed: electrical

The pins over the limit hang on a few long select nets: the read-out of the
step table in the sequencer (``u_sequencer/net2615``, 90 loads on one
``BUFx10``) and the mask stream's decompressor. The flow repairs slew at
placement, after the clock tree and on global routes, each time on
estimated wires. No stage checked slew on the extracted wires, and the
final stage's report of violators did not stop the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 041 slice
     - release 1.0 slice (run 036)
   * - synthesized cells, flops
     - 35,412, 7,597
     - 35,245
   * - starting utilization (frozen outline)
     - 46.6%
     - 46%
   * - placed cells, cell area
     - 38,944, 5,982.4 um²
     - 38,674, 5,933.2 um²
   * - setup at SS, ``func`` (sign-off)
     - +4.4 ps (``fmt_unload_valid`` to ``u_unload_gate/u_gate``)
     - +11.9 ps, same path
   * - setup at SS, ``shift``
     - +5,452.9 ps
     - +5,443.2 ps
   * - hold at FF, SS
     - +8.5 ps, +40.0 ps
     - +10.4 ps, +42.9 ps
   * - flow's own setup and hold at the final stage
     - +27.8 ps, +6.5 ps
     -
   * - slew
     - 45 pins over at SS, 90 at FF (339.4 ps and 362.7 ps)
     - none over
   * - clock slew, skew
     - 27.4 ps, 56.1 ps
     - 27.0 ps
   * - IR drop, DRC, router
     - 0.84%, 0 (15,037 stock markers), 0
     - 0.82%, 0, 0
   * - longest chain
     - 950 flops
     - 942 flops
   * - bench, gate-level, coverage
     - pass; lines 100%, branches 99.55%
     - pass
   * - mutants (slice draw)
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - power (workload)
     - 51.98 mW
     - 52.05 mW

Two fixes were tried on this slice:

- The ECO stage's own slew repair (commit 9664fad) on run 041's routed
  slice, in a copy of the build: ``repair_design -slew_margin 10`` added 6
  buffers, the incremental router stopped with DRT-1231, and the fallback
  that routes every signal net again from its guides ran and left 56
  violations (``ECO drc_violations 56``). The slice's mean register
  insertion rose from 315.6 ps to 328.4 ps. This is not usable, and it is
  the first time that the fallback was seen to run to its end.
- The routing stage now repairs slew on global routes with a margin.
  There the estimate read 275 ps on the pin that extraction put at
  339 ps, so a margin of 10% (commit 78869b2) changed nothing, and the
  stage now uses 30% (commit e5908d5), which buffers about 30
  nets. Run 042 tries it.

Top
---

The top was built on this slice's views. Its routing stage left 7
violations, and its ECO stage, after hold and setup repair on 117 cells and
822 rerouted nets, left 6::

    ECO drc_violations 6
    FINAL setup_wns_ps 2.3 setup_tns_ps 0.0 hold_wns_ps 7.1

The top's sign-off was killed by the kernel after 447 s for want of memory:
the routing stage of run 042 (11 GB) had been started beside the top's
sign-off, flat timing and the model check (about 6.5 GB for each of four
timing sessions). That is a fault of how the run was scheduled, not of the
design. A sign-off of part of the checks (``--only`` slack, electrical,
clocks, routing, corners, parasitics, placement, grid, ir, levels, goals)
ran after flat timing had ended::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    FAIL  routing      4 of 7 items passed
        fail rules/Metal_Spacing/M6: 4: VSS and clock_trunk at 308.490 169.240 um,
            VSS and clock_trunk at 512.190 165.536 um, clock_trunk at 468.684 165.584 um and 1 more
        fail shorts: 1 shorts: clknet_0_clock_registers_5 to u_merge_quarter_1/_0986_
            on M2 at 476.748 165.393 um
    FAIL  levels       sce_slice: build/signoff/sce_slice/report.json says FAIL

``goals`` found no bench figures, because the bench was not part of that
run. Setup at SS is +1.6 ps and hold +7.1 ps on the slice's model. The
routing misses lie where the clock trunk on M6 drops from the spine towards
the slices' taps beside the M6 straps, and on a leaf net of the top's
registers on M2. Release 1.0's top routed without a violation.

The own checks on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state, floorplan, slice and top scan shift, off-list, Vt mix
     - pass
   * - flat timing
     - pass: setup +1.3 ps at SS (``func``), hold +8.5 ps at FF (``func``)
       and 0.0 ps at FF (``shift``)
   * - model check
     - fail: the model reads 14.3 ps more setup slack than flat timing on
       the slice's ``cfg_`` outputs at SS (``u_slice_0``), and 5.7 ps on
       its lane outputs

Open from this run: the slice's slew (run 042), the top's six routing
violations by the clock trunk, the model's optimism on the ``cfg_`` and
lane outputs, and the zero hold margin of flat timing in ``shift`` at FF.
All of them need the slice's new layout first, since the top and both
timing checks read its views.
