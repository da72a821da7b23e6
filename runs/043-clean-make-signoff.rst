043: make signoff of 6bc1a4a from an empty build
================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a worktree of commit
6bc1a4a with an empty ``build/``, from 08:07 to 11:06 (2 h 59 min). Before it, on run
041's databases:

- The top's ECO stage with more router passes (sixteen, run outside make on
  run 041's routed top, eight threads) reached 0 violations in its seventh
  pass, the first stubborn-tile pass, after six passes with 6 (17 min 31 s
  of routing, 13.8 GB at most). The stage now stops after twelve.
- Two timing sessions of the model check's scripts (``func``, SS), model
  and flat, reported the paths behind run 041's two misses:

  - ``cfg_rdata[1]`` of slice 0: the slice's ``INVx2`` drove 26.6 fF of
    the top's wire; the view read the wire's end at 184.6 ps of slew and
    flat timing at 234.7 ps, and the path 14.3 ps longer flat. 553 slice
    outputs carried more than 10 fF, the load at which the view measures
    every clock-to-output arc (up to 35.0 fF).
  - ``lane_credit[0]`` of slice 3 (10.4 fF): the paths agree up to the
    capture clock, which reached the top's register 5.3 ps later on the
    view. The leaf that drives slice 2's pin also drives that register's
    tap, and the view gives the pin's 15.6 fF as a lumped load, where the
    slice's wires shield most of it: 28.6 ps of leaf delay on the view,
    24.4 ps flat. That pin's net ran 115 um to the slice tree's root and
    its delay chain.

- A trial of the top to global routing on run 041's slice with
  ``max_capacitance`` 10 fF on its outputs added 484 cells at placement
  (16,739 against 16,255), left no overflow, and read setup +10.1 ps and
  hold +14.1 ps after repair on global routes.

Commit 6bc1a4a therefore puts a clock buffer under the slice's clock pin,
gives each slice output 10 fF as ``max_capacitance`` in the views, and
lets the top's ECO router run twelve passes.

Parts as ``make signoff`` printed them::

    signoff slice-signoff  FAIL 1140 s
    signoff slice-offlist  PASS 1 s
    signoff slice-vt       PASS 2 s
    signoff floorplan      PASS 1 s
    signoff slice-scan     PASS 33 s
    signoff four-state     PASS 27 s
    signoff top-signoff    FAIL 426 s
    signoff top-offlist    PASS 0 s
    signoff top-vt         PASS 0 s
    signoff flat-timing    FAIL 712 s
    signoff top-scan       PASS 173 s
    signoff model-check    FAIL 924 s

The top's sign-off was ended after 426 s, in its timing checks,
once its ECO stage had left 44 router violations and -13.4 ps of setup, so
that a trial of the mends below could use the machine; it gave no verdict.
The two cell reports read the netlist that it had exported by then.

Slice
-----

``SIGNOFF FAIL sce_slice: 26 passed; failed: slack``. Setup at SS misses by
9.3 ps on ``fmt_unload_valid`` to the unload clock gate (the cause and its
mend are in run 044's record); everything else passes: hold +7.1 ps at FF
and +39.9 ps at SS, shift setup +5,440.7 ps, slew and capacitance within
their limits, IR drop 0.83%, DRC 0, router 0, 38,915 placed cells
(5,983.2 um²), clock slew 27.1 ps, coverage 100% of lines and 99.55% of
branches, mutants 29 of 30 and 19 of 20. The clock pin buffer raised the
view's mean register insertion from 315.6 to 355.5 ps at SS.

Top
---

The routing stage reached 0 router violations after five passes (8,776,
1,056, 494, 9, 0), with setup at -15.7 ps on the extracted wires: the
formatter's ``fmt_unload_valid`` inputs meet the slice view's setup
constraint of that same clock-gate path (118.1 ps). On those wires 75
slice outputs were still over 10 fF (up to 26.3 fF, 34 of them
``cfg_rdata``) and 48 pins over the slew limit (up to 339.6 ps, in
``u_merge_pair_3``), after repair on global routes at a 15% margin. The ECO
stage resized or added 125 cells and rerouted 868 nets; its router then
stopped with DRT-1231 (``u_merge_centre/skid_data[38]`` has no access
point), and the full reroute that follows left 44 violations, among them
the M6 clock trunk against VSS and itself. Setup -13.4 ps, hold +2.3 ps,
21,230 cells (2,715.7 um²).

Own checks
----------

- Four-state, floorplan, scan at both levels, off-list and Vt mix pass.
- Flat timing fails: ``func`` SS setup -15.2 ps (the same ``fmt_unload``
  paths) and ``ctl_`` inputs -4.7 ps; ``shift`` FF hold -7.4 ps (TNS
  -277.1 ps) on top inputs (``pat_data``) to the lane port registers,
  timed from a slice register as the budget reference, where the top's own
  timing takes one of its own registers. The boundary's worst hold at FF
  is +5.6 ps (``test_si`` inputs).
- The model check fails, but the misses of run 041 are gone or smaller:
  the largest optimistic difference of one slice on ``cfg`` outputs is
  6.9 ps (14.3 in run 041), and on ``lane`` outputs 1.4 ps (5.7). Every
  input group now reads 5.3 to 6.7 ps optimistic at SS setup and every
  output group 3.8 to 6.1 ps pessimistic: the view puts the registers
  about 6 ps late, since it times the clock pin at 28 ps of slew, and the
  top now drives the pins at 10.4 ps (6 ps at FF). ``ctl_`` inputs of
  slice 7 fail flat (-4.7 ps) and pass on the model (+0.6 ps). FF hold
  agrees within 3.5 ps on every group.

What followed
-------------

- 9b3412b: the slice's routing, ECO and final stages read the budgets
  again on their parasitics (run 044).
- 5d6e81d: the top's routing stage repairs slew and capacitance on global
  routes at a 30% margin.
- 3c62d74: the slice's views time the clock pin at 10, 8 and 6 ps.
- The flat ``shift`` FF hold miss on top inputs is open: the top balances
  its registers to the slices at SS only.

Pictures: ``043-slice-final.png``, ``043-top-final.png``.
