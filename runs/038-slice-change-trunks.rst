038: change 1.1 with distinct net names and guarded clock trunks
================================================================

The change stage (``eco/slice_change.tcl``) ran twice more on the 1.0 final
slice of the build that run 037 used, each time routing on six threads beside
a clean rebuild of the 1.0 slice on fourteen. Before the first trial, four
faults of run 037 were mended:

- A new net was named after the cell that drives it, and the written
  netlist holds nets and cells in one name space. Nets now end in ``_net``.
- The two new clock gates had plain slashes in their names. The 1.0 gates sit
  in wrapper instances that the database keeps, so the timer looked the new
  ones up as a hierarchy that does not exist and read none of their
  parasitics in the stage's session (1,049 SPEF warnings in run 037). Their
  slashes are now escaped, as those of the 1.0 root buffers are.
- The new leaf buffer was placed among its loads, 40 um from the 1.0 leaf
  on the same parent net. That net, which had one load, went from 2.0 fF to
  9.9 fF and 386 to 1,345 ohm. The new leaf now stands beside the 1.0 leaf.
- Hold repair before routing saw the new registers' gated clocks about
  16 ps earlier than the routed ones. Repair now sees 25 ps more hold
  uncertainty at the new registers' clock pins alone.

A check was added too: the stage stops when a new or rerouted net has no
wires. It stops on a copy of the result with the wires of one new net
destroyed (``1 changed nets have no wires: u_cfg/change_data_3_net``).

A run of the stage that stops after legal placement
(``SCE_CHANGE_STOP=placement``) was signed off for its logic alone in
4 min 20 s: equiv, rtl, structure and crossings pass, and frozen counts
348 cells added and no 1.0 cell moved. The frozen check ignores filler
cells, so its filler exception matched nothing and was taken out.

Trial 1: reset through the read decode, trunks crowded
------------------------------------------------------

The router converged to no violation, and hold passed, but::

    ECO setup_wns_ps -80.0 setup_tns_ps -1406.6 hold_wns_ps 6.7
    ECO clock_arrival_change_ps late 24.78 early 13.54 worst u_compare/compare_valid$_SDFF_PP0_/CLK

- Setup missed at all 32 ``cfg_rdata`` flops. The path runs from
  ``u_ctl/reset`` through four stages of the 1.0 reset tree, which reach the
  tapped net at 795 ps at SS, and then through the new reset inverter, the
  read decode, the ``AO22`` and the ``OR2`` into D. Reset now enters at the
  last gate: an ``AO21`` takes ``word AND NOT reset OR old_next``, and the
  read decode no longer sees reset.
- Every one of the 7,695 1.0 clock pins moved by more than 10 ps, 3,467 by
  more than 20 ps. The clock port's net kept its wires and its resistance
  (3,627 ohm), but its capacitance went from 14.9 fF to 19.6 fF, and the
  clock entered 6.9 ps later at SS. Other trunk nets grew by 20 to 43%. The
  stage takes the spacing rule off the clock nets that keep their wires
  while the router runs (the 1.0 ECO stage does so too, since the router
  would flag every tapered pin of them), so the 8,297 rerouted nets were
  free to take the tracks beside the trunks.

While the router runs, the stage now puts a blockage on the track on
either side of every trunk wire on M3 to M5 that is longer than 1.6 um,
0.3 um short of its ends (716 blockages), and takes them out after. On the
1.0 database no signal wire lies in one of them, and one track further out
4,200 wire and via shapes of 1,068 nets do.

Trial 2
-------

The router converged in its fifth pass (7,356, 505, 288, 14, 0 violations)
on 8,293 rerouted nets, and the stage took 51 min::

    ECO setup_wns_ps 9.1 setup_tns_ps 0.0 hold_wns_ps 10.4
    ECO clock_arrival_change_ps late 3.96 early 2.38 worst u_align/g_entry[11].entry[179]$_DFF_P_/CLK
    ECO shift setup_wns_ps 9.1 hold_wns_ps 10.4

.. list-table::
   :header-rows: 1

   * - figure (stage sessions, SS setup, FF hold)
     - 1.0 final slice
     - run 037 trial 4
     - trial 1
     - trial 2
   * - cells added (new logic, clock and repair)
     -
     - 263
     - 348
     - 349
   * - 1.0 cells moved or resized, removed
     -
     - 0, 0
     - 0, 0
     - 0, 0
   * - fillers removed, added
     -
     - 1,586, 165
     - 1,841, 232
     - 1,842, 232
   * - nets rerouted
     -
     - 7,389
     - 8,297
     - 8,293
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, ``func``
     - +17.5 ps
     - +9.4 ps
     - -80.0 ps
     - +9.1 ps
   * - hold WNS, ``func``
     - +10.4 ps
     - -2.7 ps
     - +6.7 ps
     - +10.4 ps
   * - largest 1.0 clock arrival change (late, early)
     -
     - 25.1, 12.8 ps
     - 24.8, 13.5 ps
     - 4.0, 2.4 ps
   * - 1.0 clock pins moved by more than 1 ps, 2 ps
     -
     -
     - 7,695, 7,695
     - 6,725, 2,531
   * - ``core_clk`` port net
     - 14.9 fF
     -
     - 19.6 fF
     - 15.2 fF
   * - chains (longest)
     - 941 or 942 (942)
     - 949 or 950 (950)
     - 949 or 950 (950)
     - 949 or 950 (950)

The 87 repair cells are hold buffers into the new registers. The clock
change of trial 2 still misses the change's 2 ps target: the mean 1.0 clock
pin arrives 1.7 ps later at SS. The trunk nets gained 2 to 12% (the clock
port's net 2.4%), from wires that the blockages leave open (M2, short
segments and the wire ends), and the leaf nets, which have no spacing rule,
up to 18%. The arrival figures above come from sessions that read each
database and its SPEF afresh.

Sign-off of trial 2
-------------------

``make signoff`` on this build (1 h 22 min, with the clean build beside it)
ran every 1.1 part. The own checks pass: scan shift through the changed
slice's chains and the top's, chain growth (942 to 950 flops), four-state on
the patched RTL, flat timing of the 1.0 top with the changed slice's netlist
and SPEF, the floorplan check, the off-list and Vt reports, and the model
check of the changed slice's views against flat timing. The slice's
sign-off (2,225 s) fails only on its pending rows of run 037, which now
cover nothing, and on slew::

    fail slew/func/SS: 32 pins over; worst u_cfg/change_read_word_29/B1 0.3335 ns (at most 0.32)

Each read select drove its 32 read-back gates from an ``AND2x2``. The stage
now uses ``AND2x6`` and repairs the new nets with 10% slew and capacitance
margin. The top's sign-off on the trial's views passed every check it
finished (slack, electrical, parasitics, power, IR, LVS, routing, gate
simulation among them) and stopped with an error in ``frozen``: its start
was the 1.0 top's database, which is also its final layout, and the check
does not compare a file with itself. It now starts from the 1.0 top's DEF,
and passes 25 items with no cell added, moved or removed and no net
rerouted. Its DRC check was stopped unfinished, to leave the cores to the
clean build.

Trial 3: the clean build
------------------------

The stage with the ``AND2x6`` read selects ran in the clean build (section
below) and converged in its fifth pass (7,539, 454, 297, 8, 0)::

    ECO setup_wns_ps -2.3 setup_tns_ps -2.3 hold_wns_ps 10.4
    ECO clock_arrival_change_ps late 3.15 early 1.72 worst u_align/g_entry[5].entry[157]$_DFF_P_/CLK

The miss is a 1.0 path, from ``u_ctl/flushing`` through the sequencer into
the clock gate ``u_align/g_entry[2].u_gate``. It had +26.2 ps in 1.0 and
lost 28.5 ps: every net on it gained 1 to 2 fF from rerouted neighbours.
A small change of the new cells (the wider ``AND2x6`` and the repair
margins) moved the fill that they took, and with it the set of rerouted
nets, so the 1.0 path that suffers most differs from trial to trial.

A timing stage (``eco/slice_timing.tcl``) now follows the change. It gives
each cell on a functional path under 5 ps at SS its SLVT twin, which has the
footprint and pins of the original, so that no cell moves and no wire
changes. On trial 3 it swapped six cells of that path (the ``flushing``
flop, two ``OR3``, an inverter and two buffers)::

    TIMING_BEFORE setup_wns_ps -2.3 setup_tns_ps -2.3 hold_wns_ps 10.4
    TIMING round 0: 1 paths under 5.0 ps, 6 cells swapped
    TIMING setup_wns_ps 9.9 setup_tns_ps 0.0 hold_wns_ps 10.4

The frozen check passes on it with 349 cells added, 6 resized, none moved
or removed, and 7,385 nets rerouted.
