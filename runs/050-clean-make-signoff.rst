050: make signoff of the current sources from an empty build
=============================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a worktree whose build
folder began empty (four threads for the stages, fourteen for the slice's
router, eight for the top's):

- The slice's stages from synthesis to final ran at commit 1b434aa, 13:36
  to 16:35. Its router was killed once by the machine running out of
  memory, while two trial tops and a model check ran beside it; the stage
  ran again from its clock tree database, 15:13 to 16:28.
- ``make signoff`` then ran at commit 9a014e6, 16:37 to 17:41, and
  parts of it ran again at later commits (below). The slice's
  scripts are the same at both commits except its views script, so make's
  content stamps left every slice stage as it was and wrote the views
  again. The top was built from its netlist on, 16:38 to 17:27.

Slice
-----

::

    CTS setup_wns_ps 12.1 setup_tns_ps 0.0 hold_wns_ps 13.1
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 25.7 setup_tns_ps 0.0 hold_wns_ps 6.3
    ECO nothing to repair
    FINAL cells 38355 area_um2 5955.6 slvt_pct 0.2

The router's nine passes went 11,906, 1,634, 1,248, 201, 91, 42, 29, 29
and 0.

In ``make signoff`` the slice's sign-off failed on one item only: nothing
failed under the pending row ``sce_slice:slack``, which asks for the row's
removal. Commit 53aed46 removed it, together with the top's routing and
slack rows, and the slice's sign-off ran again alone in the same folder
(``signoff run -j 6 --record``, 17:21 to 17:41)::

    SIGNOFF PASS sce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +25.7 ps (SS, ``func``), +5,446.1 ps (``shift``); hold +6.3 ps (FF),
+23.0 ps (SS); 38,809 placed cells, 5,975.5 um2 of cells, IR drop 0.83%,
DRC 0 (36 of 144 windows), router 0, clock slew 27.1 ps, port skew 23.9
ps; coverage 100% of lines and 99.55% of branches; mutants 29 of 30 and
19 of 20. The lock was compared.

Top
---

::

    PLACE cells 16679 ... utilization 17.3%  wns_ps 40.8
    CTS setup_wns_ps 12.4 setup_tns_ps 0.0 hold_wns_ps 12.4
    CTS H-tree: 7 nets routed alone, 0 violations
    ROUTE_REPAIRED setup_wns_ps 23.4 setup_tns_ps 0.0 hold_wns_ps 16.1
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 12.7 setup_tns_ps 0.0 hold_wns_ps 2.6
    ECO drc_violations 0
    ECO setup_wns_ps 12.6 setup_tns_ps 0.0 hold_wns_ps 7.2
    FINAL cells 21649 area_um2 2752.9 slvt_pct 0.5

The routing stage's router went 8,022, 595, 165, 3 and 0, and the ECO
stage's 359, 19, 3 and 0 on 424 rerouted nets. The slice clock pins read
224.1 to 236.4 ps at SS at the final stage.

The top's sign-off in ``make signoff`` was killed (section Memory). Run
again alone at commit 570fd2c from 17:42, it had passed 24 checks,
slack, routing, LVS and IR among them, when it was ended at 18:04: its electrical check failed
on three slice outputs over their capacitance limit (``ctl_ready`` of
slice 0 at 22.88 fF against 18.58 fF, ``ctl_link_up`` of slice 5 at
18.51 fF against 17.11 fF). The ECO stage's ``repair_design`` had found
16 such nets and buffered none.

Commit d77bee9 buffers each slice output over its limit at its pin in the
ECO stage. ``make top-final`` redid the ECO, final and GDS stages (18:05
to 18:19): three outputs buffered, 0 router violations, setup +12.6 ps,
hold +7.2 ps. The top's sign-off, run alone again from 18:25 and ended at
18:41 after 24 passed checks, failed its electrical check again, on one
pin: ``cfg_rdata[2]`` of slice 5 at 26.99 fF against 26.47 fF, a
net that the ECO stage's own rerouting had moved. The timer's violation
count had read 0 after the stage's extraction.

Commit 5000222 buffers every slice output whose wire and loads in the top
come within 10% of the 10 fF budget, measured net by net, and reports the
outputs over the budget after extraction. ``make top-final`` redid the
ECO, final and GDS stages from 18:41; the ECO stage buffered 14 outputs.
The stage ended with 0 router violations, setup +13.2 ps and hold +7.9 ps,
and no slice output over its budget (final stage: 21,664 cells,
2,755.0 um2). The top's sign-off then ran alone (``signoff run -j 8
--record``, 18:58 to 19:43)::

    SIGNOFF PASS sce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.3 ps (SS, ``func``), +567.7 ps (``shift``); hold +8.0 ps (FF),
+35.8 ps (SS), on the slice's model; 21,664 placed cells (14,418 at
synthesis), 2,755.0 um2 of cells, IR drop 0.70%, DRC 0 (256 of 1,278
windows), router 0, clock slew 24.7 ps; coverage 100% of lines and 99.7%
of branches; mutants 30 of 30 and 18 of 20. The lock was compared. The
off-list and Vt reports on its final netlist pass (0 of 21,672 instances
off the list, SLVT 0.5%).

Own checks
----------

In ``make signoff`` every own check but the model check passed on the
layout of its first ECO stage (flat timing: ``func`` SS setup +10.7 ps,
FF hold +6.3 ps; ``shift`` FF hold +3.2 ps). On the final layout, after
the second change to the ECO stage, the checks that read the top's layout
ran again outside make, one after the other, beside the top's sign-off
(``scripts/scan_shift.sh``, ``scripts/model_check.sh``,
``scripts/flat_timing.sh``, 18:58 to 19:23):

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - floorplan, four-state, slice scan shift (``make signoff``)
     - PASS
   * - top scan shift
     - PASS
   * - off-list cells, Vt mix, slice
     - PASS (SLVT 0.2% of 38,809 cells)
   * - flat timing
     - PASS: ``func`` SS setup +14.8 ps, FF hold +6.3 ps; ``shift`` FF hold
       +3.5 ps, SS hold +22.5 ps
   * - model check
     - FAIL on one row: the ``lane`` outputs of slice 3, 7.3 ps over flat at
       SS setup, against a tolerance of 5 ps. Every other group agrees within
       3.1 ps at SS setup and FF hold.

The model check's miss is ``lane_credit[0]``, the same output as in run
046. An INVx2 inside the slice drives it over 8.1 fF of the slice's own
wire. Flat timing gave 12.1 ps of wire from that inverter to the top's gate
and a slew of 109.5 ps there. The model arc, moved to the slice's own
timing with a lumped load at the pin, reads the output 7.3 ps earlier. A
buffer at each slice output pin would shorten such wires. That is a change
to the slice's layout, and it has not been made.

Memory
------

In ``make signoff`` the top's sign-off started at 17:31 beside flat timing
and the model check, four timer sessions of about 6 GB each, and beside
the second run of the slice's sign-off. The machine ran out of memory, and
the top's sign-off was killed after 239 s. It ran again alone once the
others had ended (``signoff run -j 8 --record``, from 17:42). Commit
570fd2c makes flat timing and the model check wait for the top's sign-off.

Pictures: ``050-slice-final.png``, ``050-top-final.png``.
