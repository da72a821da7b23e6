027: top ECO with drivers upsized on extracted slew
====================================================

Make ran the top's ECO stage again from run 026's routed database, with the
new step that upsizes every driver above 288 ps of extracted slew at SS
before ``repair_design``. The four drivers of run 026's record were
upsized, ``repair_design`` then found two slew violations on global-route
parasitics, and hold repair three endpoints::

    ECO upsized place4259 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L at 328.4 ps
    ECO upsized 4 drivers
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO 9 cells new, resized or moved, 59 with their neighbours
    ECO rerouting 158 nets

Routing of the 158 nets went 820 / 178 / 143 / 3 / 0 in 35 minutes on
eight threads (the first pass shared the cores with run 026's sign-off).
The final stage then gave::

    ECO setup_wns_ps 26.8 setup_tns_ps 0.0 hold_wns_ps 10.6 hold_with_scan_ps 10.6
    FINAL cells 20483 area_um2 2603.5 slvt_pct 0.1
    FINAL setup_wns_ps 37.9 setup_tns_ps 0.0 hold_wns_ps 9.8 hold_with_scan_ps 9.8

On the final extraction ``place4259/Y`` is at 168.7 ps, and the flow counts
no pin over the limit.

Sign-off
--------

A whole ``signoff run -j 13 --record`` on run 025's slice views::

    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        30 of 30 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 870 s
    PASS  routing      6 of 6 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1455 s
    PASS  lvs          7 of 7 items passed, 1460 s

    PASS  drc          3 of 3 items passed, 3446 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 256 of the die's 1,278 windows and found no marker outside
the 16 rules that stock blocks break too. Levels passed on the slice's
whole run of the same views (run 025). Figures from the run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 022 (run 013's slice)
     - run 027 (run 025's slice)
   * - setup at SS, func
     - +24.7 ps
     - +28.6 ps (``fmt_unload_valid[7]`` into slice 7)
   * - setup at SS, shift
     - +513.3 ps
     - +552.2 ps
   * - hold at FF
     - +5.2 ps
     - +9.8 ps (lane 5 to lane 6 scan input)
   * - worst slew at SS
     - 0.3116 ns
     - 0.2854 ns (0 pins over 0.32 ns)
   * - clock slew at TT
     - 19.4 ps
     - 20.8 ps (0 of 2,903 pins over)
   * - static drop VDD / VSS
     - 0.70% / 0.48%
     - 0.70% / 0.48%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

The record of the top's figures joins the slice's in ``runs/signoff.csv``.

Own checks
----------

On this run's final netlists, SPEF and database::

    func SS setup_wns_ps 21.6 hold_wns_ps 30.7 PASS
    func FF setup_wns_ps 219.7 hold_wns_ps 9.1 PASS
    shift SS setup_wns_ps 552.2 hold_wns_ps 26.2 PASS
    shift FF setup_wns_ps 767.6 hold_wns_ps 9.1 PASS
    FLAT TIMING PASS
    SCAN SHIFT PASS sce_top: 72 chains in 235 s
    sce_top: 20491 instances, 0 off the approved list
    sce_top: SLVT 0.1% of 20483 cells, limit 25.0%

The four-state run passed on the RTL (``FOUR STATE PASS: no control output
unknown in either reset order``).
