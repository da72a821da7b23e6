022: top routed clean on the new grid, with a whole sign-off run
================================================================

Run 020's trial was taken on from its clock tree (the same database) with
the committed stage scripts: routing, ECO and final stage, then the GDS
with run 013's slice merged in. It ran in a folder of its own beside the
slice's routing (run 021), on run 013's slice views, with five router
threads instead of make's eight, so make will not repeat it exactly.

Report lines::

    ROUTE_REPAIRED cells 20157 area_um2 2575.7 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps 6.3 setup_tns_ps 0.0 hold_wns_ps 9.7 hold_with_scan_ps 9.7
    [INFO DRT-0199]   Number of violations = 7542.
    [INFO DRT-0199]   Number of violations = 874.
    [INFO DRT-0199]   Number of violations = 344.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:36:51, elapsed time = 01:13:31, memory = 8638.70 (MB), peak = 10241.24 (MB)
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 24.4 setup_tns_ps 0.0 hold_wns_ps 1.9 hold_with_scan_ps 1.9
    ECO nothing to repair
    FINAL setup_wns_ps 17.9 setup_tns_ps 0.0 hold_wns_ps 5.2 hold_with_scan_ps 5.2

The 0.288 um M7 pairs in the spine routed as run 015's grid did, and the
router reached no violation in five passes (run 015 left one, run 018
thirteen). With timing met and no violation left, the ECO stage had
nothing to do, so its rerouting and its DRT-1231 fallback have still not
run.

.. list-table::
   :header-rows: 1

   * - after each pass
     - run 015
     - run 018
     - run 022
   * - 1
     - 7,430
     - 8,582
     - 7,542
   * - 2
     - 539
     - 1,292
     - 874
   * - 3
     - 297
     - 867
     - 344
   * - 4
     - 6
     - 41
     - 1
   * - 5
     - 2
     - 14
     - 0

Sign-off
--------

The whole sign-off ran on this top with run 013's slice views
(``-D slice_views``), from a copy of the configuration that names this
folder's database and GDS.

Every check passed but two (``signoff run``, 28 passed)::

    PASS  drc          3 of 3 items passed, 9771 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sce_slice: build/signoff/sce_slice/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sce_top_t6 (not signed off): 28 passed; failed: levels, record

The levels check reads run 013's slice, whose whole run failed on clock
slew and port buffers, and the record waits for a passing run. Items that
decided earlier runs::

    setup/func/SS   0.024693 ns, fmt_unload_valid[5] to u_slice_5/fmt_unload_valid
    hold/func/FF    0.005199 ns, u_merge_quarter_1/skid_data[82] to out_data[123] (SI)
    slew/func/SS    0 pins over; worst u_cfg_bus/_0678_/Y 0.3116 ns (at most 0.32)
    slew/func/FF    0 pins over; worst u_merge_pair_0/_2106_/B 0.2554 ns
    clock slew/TT   19.448 ps (at most 60)
    routing/rules   0 violations; shorts 0 shorts
    drop/VDD        0.69671 % (at most 1), 4.88 mV at u_slice_0
    drop/VSS        0.48129 % (at most 1), 3.37 mV at u_slice_0
    drc             0 violations on 256 of 1,278 windows (345,943 markers in 16 stock rules)
    mutants         30 of 30, control 18 of 20

Own checks on this top: 0 of 20,165 instances off the list, SLVT 0.1% of
20,157 cells, and the scan shift simulation through all 72 chains with run
013's slice netlist::

    SCAN SHIFT PASS sce_slice: 8 chains in 69 s
    SCAN SHIFT PASS sce_top: 72 chains in 253 s

Flat timing (own script, run 013's slice netlist and SPEF with this top's
netlist and SPEF) passed in both modes at both corners::

    func SS setup_wns_ps 29.7 hold_wns_ps 33.0 boundary_setup_ps 29.7 boundary_hold_ps 61.7 PASS
    func FF setup_wns_ps 224.5 hold_wns_ps 5.5 boundary_setup_ps 224.5 boundary_hold_ps 7.6 PASS
    shift SS setup_wns_ps 513.3 hold_wns_ps 28.0 boundary_hold_ps 58.1 PASS
    shift FF setup_wns_ps 755.2 hold_wns_ps 3.2 boundary_hold_ps 3.2 PASS

The tightest boundary pins are the formatter and scan inputs at FF
(``fmt_input`` +7.7 ps, ``test_input`` +7.6 ps in func and +3.2 ps in
shift), the pins that hold repair sees 8 ps early.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (routing stage)
     - run 022 (final)
   * - router violations
     - 13
     - 0
   * - setup at SS, func (sign-off)
     - +21.3 ps
     - +24.7 ps
   * - hold at FF (sign-off)
     - -4.4 ps
     - +5.2 ps
   * - slew pins over the limit, SS / FF
     - 2 / 12
     - 0 / 0
   * - flat hold at FF inside the top
     - -4.0 ps
     - +5.5 ps (func), +3.2 ps (shift)
   * - static drop VDD / VSS
     - 0.70% / 0.48%
     - 0.70% / 0.48%

The slice's clock pins are reached at 250.3 to 268.7 ps on the routed
tree (run 018: 226.8 to 251.2 ps). The top's own registers are balanced to
the slice's insertion delay, and only flat timing sees the slices' spread.

Not done here: this top is not make's. Make builds the top again on the
views of the slice that run 021 routes, and the levels check waits for
that slice.
