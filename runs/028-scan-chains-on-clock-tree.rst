028: scan chains stitched again on the clock tree
=================================================

The scan stage stitches the chains by location before placement, so a
shift path is often a bare QN-to-SI wire between flops on two leaves of
the clock tree, and hold repair puts buffers on it. The clock tree stage
of run 024 inserted 4,924 hold buffers, and most of those still in the
database drive a scan input. We now stitch each clock domain's chains a
second time on the built tree and repair shift-path hold to its own
requirement.

Change
------

- ``flow/scan_chains.tcl`` groups the flops of a domain by the cell that
  drives their clock pin, orders the groups from west to east, cuts them
  into chains of equal length (within one flop) and runs each chain out
  along one half of its strip and back along the other. The flop at each
  end of a chain keeps its place and its wiring to the scan pin, with the
  buffers that placement put there. A synchronizer's two stages move as
  one unit, so the second stage still follows the first.
- Hold repair runs once per mode. Functional paths (scan enable held at
  0) keep the 15 ps margin of the clock tree stage and of global routing.
  Shift paths (scan enable held at 1) are repaired to 0 ps over the clock's
  8 ps hold uncertainty. The scan flop's hold checks depend on the scan
  enable, so each pass sees only its own paths.
- The chains are rewired in a stage of its own (``6_tree`` in the slice,
  ``5_0_tree`` in the top), which ends with the database. Repair in the
  same session crashed in ``repair_design``::

      4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
      5# rsz::RepairDesign::repairDriver(...)
      Segmentation fault

  The crash came after the chains had removed buffers that placement had
  put on the old scan nets. On a reloaded database the same edit followed
  by ``repair_design`` ran cleanly, so each level's tree stage now writes
  its database and the repair starts from it in a new session.

Two trials went wrong before that. Each chain first ended on its own
strip, so the east-end chain of the top needed 600 um of wire to its
``test_so`` pin on the west edge, which set that pin's functional setup
slack to -211 ps. Keeping the two end flops still left the pin's old
buffers unloaded, and the rewired pin then missed by 398 ps. The ends now
keep their wiring.

Slice
-----

Both columns start from the same synthesis (35,250 cells) and placement.
The "before" column is the flow of the previous commit. Hold buffers are
counted by the pin at the end of their run of hold buffers, and hold slack
is at FF in each mode, on placement (clock tree) or global-route
parasitics::

    SCAN core_clk: 7532 flops on 8 chains, shift paths across two leaves 5605 before and 957 after
    CTS hold_buffers 978 si 173 d 804 other 1 hold_ff_ps func 13.6 shift 14.1
    ROUTE_REPAIRED hold_buffers 1160 si 260 d 898 other 2 hold_ff_ps func 15.0 shift 15.1

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shift paths across two clock leaves
     - 5,605 of 7,532
     - 957
   * - hold buffers inserted at the clock tree (RSZ-0032)
     - 4,924
     - 1,809
   * - hold buffers after the clock tree (SI, D, other)
     - 4,110 (3,328, 774, 8)
     - 978 (173, 804, 1)
   * - cells after the clock tree
     - 41,145
     - 38,030
   * - hold at FF after the clock tree, func and shift
     - +11.6 and +14.0 ps
     - +13.6 and +14.1 ps
   * - setup at SS after the clock tree
     - +16.6 ps
     - +16.6 ps
   * - hold buffers after global routing (SI, D, other)
     - 4,507 (3,648, 828, 31)
     - 1,160 (260, 898, 2)
   * - cells after global routing
     - 41,545
     - 38,220
   * - hold at FF after global routing, func and shift
     - +14.4 and +15.0 ps
     - +15.0 and +15.1 ps
   * - setup at SS after global routing
     - +24.8 ps
     - +6.0 ps
   * - global-route overflow
     - 0
     - 0

The slice loses 3,325 cells, 8% of its routed count. Setup after global
routing is lower with the new order (+6.0 ps against +24.8 ps), although
both start their repair at about 0 ps (+1.1 and -0.1 ps). The setup
repair stops short of its 10 ps margin this time. That figure is still
positive, and detailed routing is the next check of it.

The scan shift simulation passes through all eight chains on the new
order, on the clock tree database::

    SCAN chain 0: length 941, inversion parity 1, 514 pattern bits compared, 0 mismatches
    ...
    SCAN SHIFT PASS sce_slice: 8 chains in 132 s

Detailed routing of the new slice on fourteen threads took 1 h 37 min
(run 025: 1 h 57 min) and ended at no violation in its eighth pass::

    passes 0 to 7: 11,059, 1,270, 885, 36, 9, 8, 8 and 0 violations
    ROUTE drc_violations 0
    ROUTE cells 38220 area_um2 5913.3 slvt_pct 0.2
    ROUTE setup_wns_ps 17.5 setup_tns_ps 0.0 hold_wns_ps 10.4

Setup is +17.5 ps and hold +10.4 ps on extracted parasitics, the worst of
SS and FF in functional mode. The ECO stage found nothing to repair.

A whole ``signoff run`` of the new slice on six threads (32 min, beside
the top's flow) passed 28 checks and failed only ``record``, which holds
the figures to those recorded by run 025 and so fails on any changed
design::

    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 5933.2, recorded as 6175.6 (within 124)
            fail setup_slack_ns: 0.011902, recorded as 0.036168 (within 0.02)
            fail wire_length_um: 2.593e+05, recorded as 2.5037e+05 (within 5.01e+03)
    SIGNOFF FAIL sce_slice (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 025
     - run 028
   * - setup at SS, func
     - +36.2 ps
     - +11.9 ps (``fmt_unload_valid`` to the unload clock gate's enable)
   * - hold at FF, func and shift
     - +9.1 ps
     - +10.4 ps and +10.4 ps
   * - cell area
     - 6,175.6 um²
     - 5,933.2 um²
   * - wire length
     - 250,370 um
     - 259,301 um
   * - static IR drop, VDD and VSS
     - 0.84% and 0.78%
     - 0.82% and 0.78%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20

Setup margin fell from 36.2 to 11.9 ps on an input path, which the new
chain order does not touch. The setup repair on global routes stopped at
+6.0 ps this time against +24.8 ps before, and that path was not
repaired further. The record will be renewed by the clean run of
``make signoff``, which records its figures.

Top
---

The top was judged on stand-in slice views, taken from the new slice's
clock tree database on placement parasitics (``SLICE_VIEW_SOURCE=cts``),
because the routed slice was not ready. Both columns use the same views
and the same placed top (2,903 flops). Its figures are estimates::

    SCAN core_clk: 2816 flops on 7 chains, shift paths across two leaves 1350 before and 295 after
    SCAN apb_clk: 87 flops on 1 chains, shift paths across two leaves 17 before and 8 after

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers after the clock tree (SI, D, other)
     - 2,328 (70, 681, 1,577)
     - 2,871 (17, 1,178, 1,676)
   * - cells after the clock tree
     - 19,146
     - 19,689
   * - setup at SS after the clock tree
     - +24.3 ps
     - +11.6 ps
   * - hold buffers after global routing (SI, D, other)
     - 2,785 (78, 681, 2,026)
     - 2,877 (19, 1,178, 1,680)
   * - cells after global routing
     - 19,608
     - 19,700
   * - hold at FF after global routing, func and shift
     - +9.7 and +9.7 ps
     - +10.0 and +10.0 ps
   * - setup at SS after global routing
     - +38.4 ps
     - +23.2 ps
   * - global-route overflow
     - 0
     - 0

At the top, most hold buffers drive slice pins ("other", the formatter and
scan inputs that hold repair sees 8 ps early) or functional data pins.
Only 70 drove a scan input before, so the new order saves little there.
The count after the clock tree rose by 543, all on functional data pins.
That rise comes from the split session, not from the chains. The same
clock tree stage run with the old, single hold repair gave the same 2,871
buffers. On the reloaded database, hold before repair starts at -76.5 ps
and setup at +1.4 ps, against -55.4 ps and +24.3 ps in the old single
session, so the repair that the old flow left to global routing (457 hold
buffers there) now happens at the clock tree. After global routing the two
flows differ by 92 buffers (3%).

The top's tree stage gave two kinds of clock net the name of an instance:
the output of each balance buffer (``clock_delay_5_0``) and the nets
between the H-tree's first and second levels (``clock_tree_level2_1``).
Verilator rejected the written netlist in the scan shift check, since a
Verilog module cannot hold a net and an instance of one name, so those nets
are now named ``clock_delayed_*``, ``clock_trunk``, ``clock_half_*`` and
``clock_pair_*``. The balance buffers appear only on stand-in views, whose
insertion delay is short, but the H-tree nets are in every build.

With the nets renamed, the scan shift simulation passes through all 72
chains of the top on the new order, on its clock tree database and the
slice's clock tree netlist::

    SCAN chain 71: length 87, inversion parity 1, 1368 pattern bits compared, 0 mismatches
    SCAN SHIFT PASS sce_top: 72 chains in 361 s

Outcome
-------

Timing stays met at both levels, so the new order is adopted at both. The
slice needs 3,325 fewer cells, and its detailed routing follows in this
run. The top's figures rest on stand-in views and are checked again on the
routed slice's views.

Not done here: the top's whole sign-off with the new order, and the scan
shift simulation on the routed databases. Those belong to the
clean run of ``make signoff``.
