014: top on the slice's views after its clock tree, ports kept off the M7 straps
================================================================================

``make top-route SLICE_VIEW_SOURCE=cts TOP_ROUTE_THREADS=5``, while the
slice of run 013 was in detailed routing on ten threads. The slice's views
(LEF and Liberty at SS, TT and FF, a session each, placement parasitics)
come from that slice's ``6_cts.odb``; the router ran on five threads
instead of the eight pinned for the top, so that both levels fitted the
machine together.

First attempt: south ports off the strap pairs
----------------------------------------------

The south ports were moved off the M7 strap pairs (232 of 1,208 moved).

Report lines::

    FLOORPLAN die 704.160 x 176.040 ratio 4.0000
    FLOORPLAN south ports 1208, 232 moved off the M7 strap pairs
    PDN 1208 south ports clear of 158 M7 straps
    SCAN 2903 flops on 8 chains
    PLACE cells 16196 slvt 0.0%
    PLACE spine cell area 2164.9 um2 rows 13864.5 um2 utilization 15.6%
    PLACE wns_ps 40.8 tns_ps 0.0
    CTS slice insertion delay from its SS view 230.0 ps
    CTS slice 0 clock pin arrival 240.1 ps   (slice 7: 238.0 ps)
    CTS cells 19473 area_um2 2529.5 slvt_pct 0.1
    CTS setup_wns_ps 30.7 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_with_scan_ps 15.1
    ROUTE_GLOBAL setup_wns_ps 61.4 setup_tns_ps 0.0 hold_wns_ps -12.8
    ROUTE_REPAIRED cells 19936 area_um2 2563.2 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps 61.5 setup_tns_ps 0.0 hold_wns_ps 9.7
    ROUTE drc_violations 19
    ROUTE setup_wns_ps 85.5 setup_tns_ps 0.0 hold_wns_ps 1.9 hold_with_scan_ps 1.9

Global routing had no overflow before or after repair. Detailed routing
(five passes, 1 h 19 min on five threads, peak 9.6 GB) left 5,363, 498,
300, 22 and 19 violations after each pass. No south port wire is among the
19. Sixteen are M5 spacing and shorts at the north edge (y 175.74 um)
between VSS and the lane ports ``pat_data[19 + 64k]`` and
``pat_data[21 + 64k]`` of every slice ``k``: with the slice's pins now kept off its own M5
straps (run 013), some lane pins fall under the top's M7 strap pairs, and
the top row's via stacks block them as the bottom row's did in run 012.
The other three lie in the spine on M3 (a short between VDD and a net of
``u_merge_pair_1``, and two spacing faults between a clock net and VSS).

The lane ports therefore moved off the strap pairs too, and the run was
made again from the floorplan.

Second attempt: lane ports off the strap pairs too
--------------------------------------------------

Report lines::

    FLOORPLAN south ports 1208, 232 moved off the M7 strap pairs
    FLOORPLAN north ports 560, 160 moved off the M7 strap pairs
    PDN 1768 M5 ports clear of 158 M7 straps
    PLACE wns_ps 31.0 tns_ps 0.0
    CTS slice insertion delay from its SS view 230.0 ps
    CTS cells 19395 area_um2 2518.7 slvt_pct 0.1
    CTS setup_wns_ps 21.5 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_with_scan_ps 15.0
    ROUTE drc_violations 2
    ROUTE setup_wns_ps 86.6 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_with_scan_ps 10.0
    ECO nothing to repair
    FINAL cells 19761 area_um2 2545.4 slvt_pct 0.1
    FINAL setup_wns_ps 86.6 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_with_scan_ps 10.0

Detailed routing (1 h 13 min on five threads, peak 9.7 GB) left 5,445,
466, 223, 5, 2 and 2 violations after its six passes. No edge violation is
left: the two that remain are an M3 spacing and an end-of-line fault
between one net and VSS in the spine (441.04, 167.69 um). The final stage
(``make top-final SLICE_VIEW_SOURCE=cts``) wrote a GDS without the slice.

Timed again on the routed slice's views, this route read hold -20.0 ps at
576 endpoints, since the routed slice's insertion delay is 76 ps above the
stand-in's; run 015 therefore rebuilt the top on the routed views.

.. image:: 014-top-final-cts-views.png
   :width: 600
