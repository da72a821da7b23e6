018: top on the new grid, with slew and hold margins
====================================================

The top from run 015's netlist and run 013's slice views, with the grid of
run 016 and three changes for run 015's misses:

- the repair on global routes keeps 15% below the slew and capacitance
  limits (run 015 left 28 pins up to 0.332 ns against 0.32 ns, in one merge
  node, after detailed routing),
- hold repair at every stage sees the ``fmt_unload`` and core ``test_si``
  inputs 8 ps early, since flat timing read hold at the slices' first flops
  4 to 6 ps worse than the slice's timing view did (run 015),
- the ECO stage also runs when the routed top has slew or capacitance
  misses or router violations, and routes again the nets that the routing
  stage's report names.

The stages up to routing ran with the project's stage scripts and make's
settings (four threads, eight for the router) in a folder of their own,
while make was busy with the slice ECO of run 017. Their outputs then took
the place of run 015's in the top's build folder, and make wrote each
stage's content stamp before the output was dated after it, so that make
regards them as its own. Synthesis ran again in that step, because run
015's stamp named the folder it was first built in, and gave the same
netlist byte for byte. The ECO, final and GDS stages ran under make.

Report lines::

    FLOORPLAN south ports 1208, 272 moved off the M7 strap pairs
    FLOORPLAN north ports 560, 176 moved off the M7 strap pairs
    PDN 1768 M5 ports clear of 894 M7 straps
    SCAN 2903 flops on 8 chains
    PLACE cells 16223 slvt 0.0%
    PLACE wns_ps 32.9 tns_ps 0.0
    CTS slice insertion delay from its SS view 305.9 ps
    CTS slice 0 clock pin arrival 248.2 ps   (slice 7: 246.1 ps)
    [INFO RSZ-0032] Inserted 2860 hold buffers.
    CTS cells 19704 area_um2 2545.1 slvt_pct 0.1
    CTS setup_wns_ps 25.1 setup_tns_ps 0.0 hold_wns_ps 15.2 hold_with_scan_ps 15.2
    ROUTE congestion_markers 0
    ROUTE_GLOBAL setup_wns_ps 10.2 setup_tns_ps 0.0 hold_wns_ps -5.3 hold_with_scan_ps -5.3
    [INFO RSZ-0032] Inserted 240 hold buffers.
    ROUTE_REPAIRED cells 19952 area_um2 2564.6 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps 6.6 setup_tns_ps 0.0 hold_wns_ps 9.9 hold_with_scan_ps 9.9
    ROUTE drc_violations 13
    ROUTE setup_wns_ps 9.1 setup_tns_ps 0.0 hold_wns_ps -8.2 hold_with_scan_ps -8.2

Global routing had no overflow before or after repair. Detailed routing
took 57 minutes on eight threads and left 8,582, 1,292, 867, 41, 14 and 13
violations after its passes (run 015: 7,430, 539, 297, 6, 2 and 1). All 13
are on M3 in the spine: seven spacing, four shorts and two rechecks.

ECO
---

The routed top read::

    ECO_BEFORE setup_wns_ps 40.0 setup_tns_ps 0.0 hold_wns_ps -8.2 hold_with_scan_ps -8.2
    ECO_BEFORE slew_violations 14 capacitance_violations 0 route_violations 13
    [INFO RSZ-0038] Inserted 4 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 472 hold buffers.
    ECO 477 cells new, resized or moved, 1366 with their neighbours
    ECO rerouting 2135 nets

Its first try stopped before routing, because the routing stage's report
names bus nets with escaped brackets (``quarter_data\[203\]``), as the
database does, and the script had removed the escapes. The second try
routed 1,683 and then 221 violations in its first two passes (18 minutes
each on eight threads) and stopped in the third::

    [ERROR DRT-1231] Pin u_cfg_bus/source_window\[13\]$_DFF_P_/SI does not have access point

as the slice's ECO had (run 017). The flop was not touched. On a routed
database the router computes access points only for the pins of the nets
that it has to route, so a later pass that rips up an untouched net beside
a violation finds none on that net's pin. The ECO stage now routes every
signal net again from its guides when that happens; that has not run yet.

Final stage on the route
------------------------

To measure the new grid, the final stage ran by hand on the routing
stage's database, without the ECO, in a folder of its own, and the GDS was
streamed with the slice's, as make does::

    FINAL cells 19952 area_um2 2564.6 slvt_pct 0.1
    FINAL setup_wns_ps 36.9 setup_tns_ps 0.0 hold_wns_ps -9.6 hold_with_scan_ps -9.6

That database is no hand-off: it keeps the 13 router violations, the hold
misses and the 14 slew misses that the ECO was to repair. The sign-off's
layout and timing groups ran on it with a copy of the configuration that
names its files.

Sign-off figures (layout and timing groups, on that database)::

    PASS  grid, macros, placement, parasitics, corners, power, clocks, sdc, constrained, exceptions
    ir: Percentage drop  : 0.70 % (VDD), 0.48 % (VSS)
    FAIL  routing  shorts: 4 shorts: VSS to u_merge_pair_1/net3488 on M3 at 246.429 159.570 um, ...
                   rules/Metal_Spacing/M3: 7
    FAIL  slack    hold/func/FF: -0.004421 ns, u_merge_centre/out_data[37]$_DFFE_PP_/QN to
                   u_merge_centre/out_data[3]$_DFFE_PP_/SI; 2 of 7321 endpoints miss
    OPEN  electrical  slew/func/SS: 2 pins over; worst u_cfg_bus/_0677_/Y 0.3412 ns
                      slew/func/FF: 12 pins over; worst u_merge_quarter_1/_2561_/A2 0.3301 ns
    setup_slack_func_SS_ns 0.021307, setup_slack_shift_SS_ns 0.593582, clock_slew_ps 28.381

The static drop meets the top's 1% on both rails, as the trials of run 016
estimated. The drop check failed only because its pending row was still
listed, and that row is gone now. Flat timing (own script, run 013's slice
with its SPEF)::

    func SS setup_wns_ps 31.6 hold_wns_ps 26.2 boundary_hold_ps 62.8 PASS
    func FF hold_wns_ps -4.0 hold_tns_ps -5.9 boundary_hold_ps 2.9 FAIL
    shift SS setup_wns_ps 593.6 hold_wns_ps 18.0 PASS
    shift FF hold_wns_ps -4.0 hold_tns_ps -5.9 boundary_hold_ps 0.6 FAIL

Hold across the slice boundary at FF went from -4.0 ps (func) and -3.2 ps
(shift) in run 015 to +2.9 ps and +0.6 ps, which the 8 ps of early inputs
in hold repair bought. The misses left are inside the top, which the ECO
was to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 018 (before ECO)
   * - static drop VDD / VSS
     - 4.81% / 5.38%
     - 0.70% / 0.48%
   * - router violations
     - 1
     - 11 (sign-off's count; the router's 13)
   * - slew pins over at SS / FF
     - 28 / 38
     - 2 / 12
   * - setup, func SS
     - +49.0 ps
     - +21.3 ps
   * - hold, FF
     - +1.4 ps
     - -4.4 ps
   * - flat hold at the slice boundary, FF
     - -4.0 ps
     - +2.9 ps

Diagnosis and what follows
--------------------------

All 11 violations are on M3 in the spine, four of them shorts to VDD or
VSS. The spine's rows meet the top grid's M7 pairs through via stacks, and
those pairs were 0.416 um wide here against 0.288 um in run 015, so each
stack blocks more of M3 to M6. The pairs over the slices carry the drop,
not those in the spine: with 0.288 um pairs in the spine and the band and
0.416 um pairs over the slices, the trial script of run 016 gives the same
0.70% and 0.48%, and the floorplan places the ports as in run 015 (232 and
160 moved). The pdn stage now builds that grid. The ECO stage routes every
signal net again from its guides when the router stops with DRT-1231.
Neither change has run through routing yet.

No DRC or LVS ran on this database, nor the function and logic groups.
