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
- The routing stage now repairs slew on global routes with a 10% margin
  (commit 78869b2), so that the extracted wires stay under the limit.
  Run 042 tries it.
