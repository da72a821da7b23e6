015: top on the routed slice's views, to GDS
============================================

``make top-final`` from synthesis, on the hand-off views of the slice of
run 013 (LEF, Liberty at SS and FF from sessions of their own, GDS), with
the ports kept off the M7 strap pairs on both edges and the router on its
pinned eight threads. The run was built in a folder of its own while run
014's top still held the usual one, and took that folder's place once it
had finished.

Report lines::

    FLOORPLAN die 704.160 x 176.040 ratio 4.0000
    FLOORPLAN south band 4.320 channel 6.048 spine 20.520
    FLOORPLAN south ports 1208, 232 moved off the M7 strap pairs
    FLOORPLAN north ports 560, 160 moved off the M7 strap pairs
    PDN 1768 M5 ports clear of 158 M7 straps
    SCAN 2903 flops on 8 chains
    PLACE cells 16215 slvt 0.0%
    PLACE spine cell area 2173.3 um2 rows 13864.5 um2 utilization 15.7%
    PLACE wns_ps 29.6 tns_ps 0.0
    CTS slice insertion delay from its SS view 305.9 ps
    CTS slice 0 clock pin arrival 247.8 ps   (slice 7: 246.1 ps)
    [INFO RSZ-0032] Inserted 2786 hold buffers.
    CTS cells 19627 area_um2 2536.8 slvt_pct 0.1
    CTS setup_wns_ps 20.0 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_with_scan_ps 15.1
    ROUTE_GLOBAL setup_wns_ps -39.8 setup_tns_ps -186.2 hold_wns_ps -23.6
    [INFO RSZ-0032] Inserted 94 hold buffers.
    ROUTE_REPAIRED cells 19721 area_um2 2544.6 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps -0.7 setup_tns_ps -0.7 hold_wns_ps 10.1
    ROUTE drc_violations 1
    ROUTE setup_wns_ps 39.1 setup_tns_ps 0.0 hold_wns_ps 5.8 hold_with_scan_ps 5.8
    ECO nothing to repair
    FINAL cells 19721 area_um2 2544.6 slvt_pct 0.1
    FINAL setup_wns_ps 39.1 setup_tns_ps 0.0 hold_wns_ps 5.8 hold_with_scan_ps 5.8

Global routing had no overflow before or after repair. Detailed routing
took 48 minutes (peak 10.5 GB) and left 5,196, 383, 198, 6, 2 and 1
violations after its six passes. The one left is M5 spacing between the
top's wire on ``cfg_rdata[80]`` and the pin shape of ``u_slice_2`` at the
slice's north edge (208.75, 155.52 um). Setup rose from -0.7 ps at global
route to +39.1 ps once extracted, as in the slice.

The routed slice's insertion delay (305.9 ps at SS) is 76 ps above that of
the stand-in views of run 014 (230.0 ps), and the top's tree was balanced
to it here. Run 014's route, timed again on the routed views before this
run, read hold -20.0 ps at 576 endpoints: the ECO that followed inserted
1,102 hold buffers and then stopped in detailed routing with DRT-1231 on
the scan input of an unchanged flop beside a new buffer. The ECO stage
now also reroutes the nets of every cell within 0.5 um of a changed one.

The sign-off's netlist reader rejected the final netlist, because the
H-tree's delay buffers and two of its branch buffers share their names with
their output nets. The final stage now renames such nets, and was run again
on the same ECO database (the 43 nets renamed), which gave::

    FINAL cells 19721 area_um2 2544.6 slvt_pct 0.1
    FINAL setup_wns_ps 33.4 setup_tns_ps 0.0 hold_wns_ps 5.7 hold_with_scan_ps 5.7

Setup reads 5.7 ps lower than in the first final stage on the same
database; the cause was not traced.

.. image:: 015-top-final.png
   :width: 600

Sign-off
--------

``signoff run signoff/sce_top.toml -j 8`` on this database, with the
routed slice's views of run 013. Every check passed but for:

- crossings: the configuration named the APB crossings by bare register
  names, which match nothing in the flat routed netlist (190 crossings
  unlisted). Named by instance path, the check passes (``--only
  crossings`` on the same database); the shift-mode reset entry was
  dropped, since shift mode is not searched.
- electrical: 28 pins over the 0.32 ns slew limit at SS (26 at TT, 38 at
  FF), worst 0.332 ns at SS and 0.354 ns at FF, all in
  ``u_merge_quarter_1``.
- routing: the one M5 spacing fault beside ``u_slice_2``.
- ir: 4.81% on VDD and 5.38% on VSS, worst in the middle of ``u_slice_7``
  and ``u_slice_6``, against the top's share of 1% (ideal supplies on the
  17 M9 pin shapes, each slice at its own run's 52.05 mW).

Figures: setup +49.0 ps (functional, SS), hold +1.4 ps (FF) and +35.2 ps
(SS) in both modes; mutants and coverage pass. LVS traced metal only, the
slices to their pins. The DRC deck ran on 256 of the die's 1,278 windows
and found nothing beyond the 15 rules that stock blocks break too (the
check took 92 minutes). Levels stays open, because the slice's whole run
failed, and record waits for a passing run.

Flat timing (``scripts/flat_timing.sh``, both netlists, each level's SPEF,
one sta session per mode and corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst hold across the slice boundary
   * - func, SS
     - +39.2
     - +15.0
     - +46.7 (``fmt_unload`` inputs)
   * - func, FF
     - +237.8
     - -4.0 (TNS -24.5)
     - -4.0 (``fmt_unload[160]`` to ``u_slice_2/unload[32]``)
   * - shift, SS
     - +513.9
     - +10.2
     - +51.7
   * - shift, FF
     - +758.7
     - -3.2 (TNS -4.8)
     - -3.2 (``test_si`` inputs)

The top's own timing on the slice's Liberty view shows these paths met,
so the view and the flat netlist disagree by some 5 ps of hold at the
slice's inputs at FF. That difference has not been traced yet. The
sign-off command's notes on closing (ASAP7 at 20,000 cells and more) give
4 to 6 ps worse hold inside a block timed flat than alone, a margin that
the slice's inputs do not leave.

Own scripts on this database: scan shift through all 72 chains passes
(308 s), off-list 0 of the top's cells, SLVT 0.1%.
