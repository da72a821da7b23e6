026: top built by make on the signed-off slice's views
=======================================================

Make built the top from its floorplan on run 025's slice views. The
floorplan, grid and scan stages gave run 022's figures (die 704.160 x
176.040 um, channels 6.048 um, 2,903 scan flops on chains 64 to 71). The
H-tree reached the eight slice clock pins within 1.8 ps, and the top's
registers were balanced to the slice's insertion delay from its SS view::

    CTS slice insertion delay from its SS view 301.1 ps
    CTS cells 20445 area_um2 2599.2 slvt_pct 0.1
    CTS setup_wns_ps 18.5 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_with_scan_ps 15.0
    ROUTE_GLOBAL setup_wns_ps 3.8 setup_tns_ps 0.0 hold_wns_ps -4.8 hold_with_scan_ps -4.8
    [INFO RSZ-0032] Inserted 24 hold buffers.
    ROUTE_REPAIRED setup_wns_ps 16.1 setup_tns_ps 0.0 hold_wns_ps 9.7 hold_with_scan_ps 9.7

Detailed routing on eight threads took 44 min, beside the slice's sign-off,
and stopped at its limit of six passes with three violations (two M3
spacing markers between ``net4623`` and VSS, one recheck on M2):

.. list-table::
   :header-rows: 1

   * - after each pass
     - run 022 (five threads)
     - run 026 (eight threads)
   * - 1
     - 7,542
     - 7,810
   * - 2
     - 874
     - 980
   * - 3
     - 344
     - 395
   * - 4
     - 1
     - 14
   * - 5
     - 0
     - 3
   * - 6
     -
     - 3

ECO
---

This was the first run in which the top's ECO stage had work. It found the
three routing violations and 24 pins over the slew limit on the routing
stage's extracted parasitics, repaired slew, setup and hold on global-route
parasitics, and routed 96 nets again::

    ECO_BEFORE slew_violations 24 capacitance_violations 0 route_violations 3
    [INFO RSZ-0034] Found 6 slew violations.
    ECO 6 cells new, resized or moved, 34 with their neighbours
    ECO rerouting 96 nets
    ECO drc_violations 0
    ECO setup_wns_ps 26.6 setup_tns_ps 0.0 hold_wns_ps 10.7 hold_with_scan_ps 10.7

Its routing went 600 / 153 / 135 / 3 / 0 in 27 minutes, so rerouting a
routed database converges at the top, unlike on the slice (runs 017 and
021).

Sign-off
--------

A whole ``signoff run -j 12`` passed every check that finished before it
was stopped (lock, size, structure, equiv, design, placement, crossings,
coverage, bench, rtl, parasitics, grid, slack, corners, gatesim,
constrained, exceptions, macros, power, sdc, routing, ir, lvs, mutants),
and failed one::

    FAIL  electrical   11 of 13 items passed, 362 s
            fail slew/func/SS: 1 pins over; worst place4259/Y 0.3284 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place4259/Y 0.3284 ns (at most 0.32)

It was stopped in its DRC deck, so that the ECO below could route on the
free cores. DRC, levels and record have no figure from this run.

``place4259`` is a placement repair BUFx2 in the spine that drives the
slice 5 input ``cfg_req`` over 220 um (48.4 fF of wire). The flow sees the
same 328 ps on the routing stage's extraction and on the final one, so the
ECO stage counted it, but ``repair_design`` works on the global route's
parasitics and did not change it. The ECO stage now first gives every
driver whose extracted slew at SS is above 288 ps (10% under the limit) the
next approved cell of its kind with at least twice its drive. On this
database that is four drivers::

    ECO upsized place4081 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L at 293.6 ps
    ECO upsized u_merge_pair_3/_1480_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R at 304.2 ps
    ECO upsized place3837 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L at 309.1 ps
    ECO upsized place4259 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L at 328.4 ps

Make runs the ECO stage again from the routed database (run 027).

Own checks on this run's final netlists and SPEF
------------------------------------------------

Flat timing of both netlists (356,516 cells, every net annotated) passed in
both modes at both corners::

    func SS setup_wns_ps 21.7 hold_wns_ps 30.7 PASS
    func FF setup_wns_ps 218.7 hold_wns_ps 9.1 PASS
    shift SS setup_wns_ps 552.2 hold_wns_ps 26.2 PASS
    shift FF setup_wns_ps 767.6 hold_wns_ps 9.1 PASS

The tightest boundary is the slice's ``fmt_unload`` inputs (setup +21.7 ps
at SS, hold +13.1 ps at FF).
