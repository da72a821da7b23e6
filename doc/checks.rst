Own checks
==========

The sign-off command judges the design. These are the project's own checks
for what it does not measure, and the bad input on which each was seen to
fail once. Each check fails on a missing file, a crash or a time-out.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - what it holds
     - seen to fail on
   * - ``scripts/offlist_report.tcl``
     - no instance off the approved cell list in a netlist
     - a slice netlist with one ``AO21x1`` changed to ``AOI211xp5`` (1 off
       the list); an empty netlist
   * - ``scripts/vt_mix.tcl``
     - SLVT at most 25% of the cells of a level
     - the synthesized slice netlist, before the flow moves SLVT cells to
       their LVT twins (43.7%)
   * - ``scripts/check_floorplan.tcl``
     - utilization, SRAM columns and orientation, keep-outs, pin sides and
       layers, clock pin, channel order, supply pins on M5, routing layers,
       scan flops, scan enable and chains
     - a database without the synthesized area; the load FIFO turned to R0
       with ``core_clk`` moved; one flop's SE and SI disconnected (chain 6
       stops at 483 of 954); a layer file of M2 to M7; and, in a CI trial
       of this pass, M4 supply pins made by straps that reached the die
       edge
   * - pin clearance in each level's pdn stage
     - every M5 signal pin of the slice 0.1 um clear of its M5 straps, every
       M5 port of the top 0.15 um clear of the M7 strap pairs that reach
       its edge rows (the slice grid's pairs over the slices end there)
     - a slice floorplan whose pins ignore the straps (``cfg_rdata[24]``
       beside the strap at 31.836 um), a top floorplan whose ports ignore
       them (``fmt_load[102]`` under the strap at 139.92 um), and run 015's
       floorplan under the wider pairs of run 018 (``fmt_load[102]`` beside
       the strap at 140.592 um)
   * - ``scripts/scan_shift.sh``
     - a pattern shifts through every chain of a level's database, with the
       traced length and inversion
     - a flop's SI moved onto its own D net (the trace stops); a flop's SE
       tied low (264 mismatches on chain 3)
   * - ``scripts/four_state.sh``
     - no control output of the top is unknown after either reset order, in
       four-state simulation
     - an RTL copy without the reset of ``run_halted`` (unknown at the first
       clock after release)
   * - ``scripts/flat_timing.sh``
     - both levels timed flat with each level's SPEF, both modes and
       corners, no negative slack
     - a missing netlist or SPEF; an unreadable Liberty list; an unlinked
       slice; a SPEF with 50 nets removed; a time-out; combinational loops
       through two port-named nets of the slice netlist; negative slack in
       an estimate
   * - ``model/test_model.py``
     - hand-worked examples of the specification against the model
     - an expected record with the wrong halt bit
   * - the bench's case checks
     - every output of the top against the model's cases
     - seven damaged copies of the starve case (load data, record test
       cycle, fail vector, capture mask, MISR, record count, step count)
   * - top scan stage
     - every top flop on exactly one chain
     - chain 71 left unstitched

Weaknesses that stand:

- The route stage's gate (no overflow, setup above -20 ps, hold above -5 ps
  before detailed routing) has not been seen to fail.
- The scan shift simulation passes on the reworked slice (eight chains of
  941 and 942 flops, 64 s) and on the top's scanned database (all 72
  chains, 225 s), both before the clock tree.
- The four-state run covers the RTL, not a netlist.
