Runs
====

One row per run that decided something. Slack is at SS with 5% derate and
30 ps setup uncertainty. Ideal clocks before the clock tree. Each run has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - :doc:`001-slice-first-synthesis`
     - slice
     - placement
     - +70.5
     - 0
     - not timed
     - not routed
     - not routed
     - 8,840 (cells and SRAMs, 54%)
   * - :doc:`002-top-first-placement`
     - top
     - placement
     - +152.9
     - 0
     - not timed
     - not routed
     - not routed
     - spine 1,958 (12.3%)
   * - :doc:`003-slice-area`
     - slice
     - synthesis
     - not placed
     - not placed
     - not timed
     - not routed
     - not routed
     - 38,496 cells before gated configuration
   * - :doc:`004-slice-pdn-m4-straps`
     - slice
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - grid only (run 001 floorplan)
   * - :doc:`005-slice-global-route`
     - slice
     - global route
     - +40.1
     - 0
     - +14.9 (FF)
     - 15, then 0
     - not routed
     - 7,790 (cells, 61,701)
   * - :doc:`006-top-clock-tree-placed-view`
     - top
     - clock tree (failed in hold repair)
     - -124.0 before repair
     - -1,292.8
     - -180.1, RSZ-0060 after 5,203 buffers
     - not routed
     - not routed
     - 16,680 cells before repair
   * - :doc:`007-top-clock-tree-and-route`
     - top
     - detailed route, first pass (estimate on the slice's clock-tree view)
     - +7.6 (global route)
     - 0
     - +9.8 (global route, SS and FF)
     - 0
     - 10,221 after the first pass, stopped
     - 20,069 cells, 2,572
   * - :doc:`008-slice-reach32-route`
     - slice
     - detailed route, stopped in its first pass
     - +12.8
     - 0
     - +14.7 (FF)
     - 0
     - 8,317 at 90% of the first pass
     - 6,186 (cells, 42,010)
   * - :doc:`009-slice-layer-adjustment`
     - slice
     - global route (adjustment trials)
     - not timed at global route
     - not timed
     - not timed
     - 4 markers at the west SRAM column
     - not routed
     - as run 008
   * - :doc:`010-slice-route`
     - slice
     - final, GDS and views
     - +17.3
     - 0
     - +6.6 (FF)
     - 0
     - 12 (M5, edge pins beside straps)
     - 6,206.6 (cells, 42,247)
   * - :doc:`011-top-route-trial`
     - top
     - detailed route, stopped in pass 10 (stand-in views)
     - +5.2 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - 39 (M5, south edge)
     - not recorded
   * - :doc:`012-top-route-new-pins`
     - top
     - detailed route (stand-in views)
     - +22.3
     - 0
     - +10.1
     - 0
     - 25 (M5, south edge)
     - 2,585.8 (cells, 20,256)
   * - :doc:`013-slice-routed-clean`
     - slice
     - final, GDS and views
     - +39.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 6,177.7 (cells, 41,858)
   * - :doc:`014-top-route-cts-views`
     - top
     - final (stand-in views, GDS without the slice)
     - +86.6
     - 0
     - +10.0 (FF)
     - 0
     - 2 (M3, spine)
     - 2,545.4 (cells, 19,761)
   * - :doc:`015-top-routed-views`
     - top
     - final and GDS (routed slice views)
     - +33.4
     - 0
     - +5.7 (FF)
     - 0
     - 1 (M5, at a slice pin)
     - 2,544.6 (cells, 19,721)
   * - :doc:`016-top-grid-trials`
     - top
     - power grid (run 015 floorplan), drop estimates
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - grid only
   * - :doc:`017-slice-eco-attempt`
     - slice
     - ECO on run 013's route (stopped, DRT-1231)
     - +39.2 (before)
     - 0
     - +10.1 (FF, before)
     - 0
     - 657 after the second pass
     - run 013's database kept
   * - :doc:`018-top-new-grid`
     - top
     - detailed route; ECO stopped (DRT-1231); final stage by hand
     - +21.3 (sign-off, before ECO)
     - 0
     - -4.4 (FF, before ECO)
     - 0
     - 11 (M3, spine)
     - 2,564.6 (cells, 19,952)
   * - :doc:`019-slice-cts-sram-buffers`
     - slice
     - clock tree (trial on run 013's placement)
     - +14.5
     - 0
     - +11.6
     - not routed
     - not routed
     - 6,126.3 (cells, 41,142)
   * - :doc:`020-top-spine-straps-trial`
     - top
     - first detailed-routing pass (trial, stopped)
     - +6.3 (global route)
     - 0
     - +9.7 (global route)
     - 0
     - 7,542 after the first pass
     - 2,575.7 (cells, 20,157)
   * - :doc:`021-slice-route-sram-buffers`
     - slice
     - GDS and whole sign-off (one port buffer short); ECO stopped, not converging
     - +35.5 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 6,157.8 (cells, 41,574)
   * - :doc:`022-top-routed-clean`
     - top
     - GDS and whole sign-off (on run 013's slice views)
     - +24.7 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 2,575.7 (cells, 20,157)
   * - :doc:`023-top-make-021-views`
     - top
     - clock tree (stopped at routing)
     - +16.0
     - 0
     - +15.1
     - not routed
     - not routed
     - 2,553.2 (cells, 19,860)
   * - :doc:`024-slice-cts-port-buffers`
     - slice
     - clock tree (by make; routing next)
     - +14.5
     - 0
     - +11.6
     - not routed
     - not routed
     - 6,126.6 (cells, 41,145)
   * - :doc:`025-slice-signed-off`
     - slice
     - GDS and whole sign-off: SIGNOFF PASS
     - +36.2 (sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 6,155.7 (cells, 41,545)
   * - :doc:`026-top-make-025-views`
     - top
     - GDS; sign-off stopped in DRC, one slew miss (0.3284 ns)
     - +26.6 (ECO); flat +21.7
     - 0
     - +10.7 (ECO); flat +9.1 (FF)
     - 0
     - 0 (router); deck not run
     - 2,603.4 (cells, 20,484)
   * - :doc:`027-top-eco-upsize`
     - top
     - GDS and whole sign-off: SIGNOFF PASS
     - +28.6 (sign-off); flat +21.6
     - 0
     - +9.8 (FF, sign-off); flat +9.1
     - 0
     - 0 (router and deck)
     - 2,603.5 (cells, 20,483)
   * - :doc:`028-scan-chains-on-clock-tree`
     - slice and top
     - slice GDS (chains stitched on the clock tree); top global route on stand-in views
     - slice +17.5 (routed); top +23.2 (global route)
     - 0
     - slice +10.4 (routed); top +10.0 (FF, global route)
     - 0
     - slice 0 (router), deck not run; top not routed
     - slice 5,913.3 (cells, 38,220); top 2,544.7 (cells, 19,700)
   * - :doc:`029-slice-eco-reroute`
     - slice
     - ECO trial on the routed slice (one upsized buffer, 2 nets rerouted)
     - +17.3
     - 0
     - +10.4
     - 0
     - 0 (router); deck not run
     - 5,913.4 (cells, 38,220)
   * - :doc:`030-top-final-028-views`
     - top
     - GDS on run 028's views; setup miss at the slices' ``fmt_unload_valid``
     - -22.6 (final database)
     - -52.7
     - +10.3
     - 0
     - 0 (router); deck not run
     - 2,598.0 (cells, 20,408)
   * - :doc:`031-top-clock-trunk-layers`
     - top
     - GDS by stage scripts on run 028's views; H-tree on M6 and M7
     - +12.4 (final database)
     - 0
     - +10.3
     - 0
     - 0 (router); deck not run
     - 2,540.0 (cells, 19,613)
   * - :doc:`032-clean-make-signoff`
     - both
     - make signoff from a clean checkout; slice SIGNOFF PASS, top fails DRC only
     - slice +11.9, top +14.5 (sign-off)
     - 0
     - slice +10.4, top +8.0 (FF, sign-off)
     - 0
     - slice 0 (36 of 144 windows); top 2 of M6.W.3 (256 of 1,278)
     - slice 5,933.2 (cells, 38,674); top 2,540.0 (cells, 19,613)
   * - :doc:`033-clean-make-signoff`
     - both
     - make signoff from a clean checkout; slice SIGNOFF PASS, top passes every check but fails on a pending row that covered nothing
     - slice +11.9, top +0.6 (sign-off)
     - 0
     - slice +10.4, top +8.9 (FF, sign-off)
     - 0
     - slice 0 (36 of 144 windows); top 0 (256 of 1,278)
     - slice 5,933.2 (cells, 38,674); top 2,576.5 (cells, 20,113)
   * - :doc:`034-slice-views-derates-and-slews`
     - top (trial)
     - final, by hand on the new slice views and the SLVT tap balance
     - -1.9 (flow); flat +13.5
     - -3.2
     - +10.4 (flow); flat +5.8 (func), -0.2 (shift)
     - 0
     - 0 (router); deck not run
     - 2,592.0 (cells, 20,314)
   * - :doc:`035-budget-reference-after-parasitics`
     - top (trial)
     - final, by hand with the port budgets read after the parasitics
     - +3.7 (flow)
     - 0
     - +9.7 (FF, flow)
     - 0
     - 0 (router); deck not run
     - 2,597.4 (cells, 20,391)
   * - :doc:`036-clean-make-signoff`
     - both
     - make signoff from a clean checkout; SIGNOFF PASS at both levels
     - slice +11.9, top +3.8 (sign-off)
     - 0
     - slice +10.4, top +10.5 (FF, sign-off)
     - 0
     - slice 0 (36 of 144 windows); top 0 (256 of 1,278)
     - slice 5,933.2 (cells, 38,674); top 2,597.4 (cells, 20,391)
   * - :doc:`037-slice-change`
     - slice, change 1.1
     - change stage on the 1.0 final slice, four trials; sign-off of trial 4: SIGNOFF FAIL (net and cell names clash, hold)
     - +9.4 (stage); +9.3 (sign-off)
     - 0
     - -2.7 (stage); -5.6 (FF, sign-off)
     - 0
     - 0 (router); deck passes
     - 5,976.3 (sign-off, cells); 263 cells added
   * - :doc:`038-slice-change-trunks`
     - slice, change 1.1
     - change stage, three trials, and the timing stage; sign-off of trial 2: own checks pass, the slice fails on slew (32 pins at 333.5 ps) and stale pending rows
     - +9.1 (trial 2, stage); -2.3 (trial 3, stage), +9.9 (trial 3, timing stage)
     - 0
     - +10.4 (FF, stage, trials 2 and 3)
     - 0
     - 0 (router, trials 2 and 3)
     - 349 cells added (trials 2 and 3)
   * - :doc:`039-clean-make-signoff-1.1`
     - both, change 1.1
     - make signoff of release 1.1 from a clean checkout; SIGNOFF PASS at both levels (record run, 4 h 59 min)
     - slice +10.1, top +3.8 (sign-off)
     - 0
     - slice +10.4, top +10.4 (FF, sign-off)
     - 0
     - slice 0 (36 of 144 windows); top passes
     - slice 5,982.7 (cells); 349 cells added
   * - :doc:`040-slice-table-copy`
     - slice
     - sign-off (mended sources with a copy of the step table)
     - +37.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0
     - 6,231.7 (cells); die 84.672 x 155.520 um over the frozen outline
   * - :doc:`041-make-signoff-mended`
     - both
     - make signoff of the mended sources; slice fails slew only, top routing leaves 6 violations
     - slice +4.4, top +1.6 (sign-off)
     - 0
     - slice +8.5, top +7.1 (FF, sign-off)
     - 0
     - slice 0 (router 0); top 6 router violations
     - slice 5,982.4 (cells); top 2,563.8 (cells)
   * - :doc:`042-slice-slew-margin`
     - slice
     - sign-off (routing stage with a 30% slew margin, on run 041's clock tree); SIGNOFF PASS
     - +6.7 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - 0 (router 0)
     - 5,987.5 (cells)
   * - :doc:`043-clean-make-signoff`
     - both
     - make signoff of 6bc1a4a from an empty build; slice fails slack only, top ECO leaves 44 router violations, model check and flat timing fail
     - slice -9.3, top -13.4 (ECO stage)
     - top -46.9 (ECO stage)
     - slice +7.1 (FF, sign-off), top +2.3 (ECO stage)
     - 0
     - slice 0 (router 0); top 44 router violations
     - slice 5,983.2 (cells); top 2,715.7 (cells)
   * - :doc:`044-slice-budgets-on-parasitics`
     - slice
     - sign-off (ECO and final stages of 9b3412b on run 043's routed slice); SIGNOFF PASS
     - +18.5 (sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0 (router 0)
     - 5,982.8 (cells)
   * - :doc:`045-top-trial-margins`
     - top
     - final stage (trial: 30% routing margins on run 044's slice views); not signed off
     - -9.2 (final stage)
     - -18.0 (final stage)
     - -1.7 (final stage)
     - 0
     - 0 (router 0)
     - 2,744.1 (cells)
   * - :doc:`046-model-check-clock-slew`
     - both
     - model check on run 043's layout with views at 10 and 6 ps of clock slew; fails on two output rows
     - not timed by sign-off
     - not timed
     - not timed
     - 0
     - as run 043
     - as run 043
   * - :doc:`047-model-check-output-load`
     - both
     - model check on run 043's layout with the output tables moved at the total load; outputs up to 36.1 ps optimistic
     - not timed by sign-off
     - not timed
     - not timed
     - 0
     - as run 043
     - as run 043
   * - :doc:`048-top-trial-trunk-corridor`
     - top
     - final stage (trial: trunk corridor of three rows, views limited to their own load); model check within 3.3 ps; not signed off
     - +2.0 (final stage)
     - 0 (final stage)
     - +10.5 (final stage)
     - 0
     - 0 (router 0)
     - 2,819.2 (cells)
   * - :doc:`049-top-trial-htree-first`
     - top
     - final stage (trial: corridor of five rows, H-tree routed alone first); not signed off
     - +14.2 (final stage)
     - 0 (final stage)
     - +4.9 (final stage)
     - 0
     - 0 (router 0)
     - 2,730.7 (cells)
   * - :doc:`050-clean-make-signoff`
     - both
     - sign-off of both levels (make signoff from an empty build, top ECO stage run again for slice output loads); SIGNOFF PASS at both levels; model check fails on one row
     - slice +25.7, top +13.3 (sign-off)
     - 0
     - slice +6.3, top +8.0 (FF, sign-off)
     - 0
     - 0 (router 0) at both levels
     - slice 5,975.5 (cells); top 2,755.0 (cells)
