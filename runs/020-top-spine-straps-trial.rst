020: top with 0.288 um M7 pairs in the spine (trial to detailed routing)
========================================================================

The grid as the pdn stage now builds it (0.288 um M7 pairs in the spine and
the band, the denser 0.416 um pairs and the wide M6 pairs over the slices),
run on run 015's netlist and run 013's slice views in a folder of its own,
with the project's stage scripts and make's settings, to see whether the
spine routes as in run 015::

    FLOORPLAN south ports 1208, 232 moved off the M7 strap pairs
    FLOORPLAN north ports 560, 160 moved off the M7 strap pairs
    PLACE wns_ps 29.6 tns_ps 0.0
    [INFO RSZ-0032] Inserted 2931 hold buffers.
    CTS cells 19772 area_um2 2547.4 slvt_pct 0.1
    CTS setup_wns_ps 20.0 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_with_scan_ps 15.1
    ROUTE congestion_markers 0
    ROUTE_GLOBAL setup_wns_ps 18.3 setup_tns_ps 0.0 hold_wns_ps -15.8 hold_with_scan_ps -15.8
    [INFO RSZ-0032] Inserted 381 hold buffers.
    ROUTE_REPAIRED cells 20157 area_um2 2575.7 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps 6.3 setup_tns_ps 0.0 hold_wns_ps 9.7 hold_with_scan_ps 9.7

Placement and the clock tree gave the figures of run 015, with 145 more
hold buffers from the 8 ps of early formatter and scan inputs. Global
routing had no overflow before or after repair.

The first pass of detailed routing (18 minutes on eight threads) left::

    [INFO DRT-0199]   Number of violations = 7542.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing      140    124      0    227      0    319      0    155      0    496      0
    Short                0    322     13    276     12    425     11    160     15     94      0

.. list-table::
   :header-rows: 1

   * - after the first pass
     - run 015
     - run 018
     - run 020
   * - violations
     - 7,430
     - 8,582
     - 7,542
   * - M3 spacing / shorts
     - 206 / 363
     - 279 / 713
     - 227 / 276
   * - M6 spacing
     - 495
     - 594
     - 496

The first pass is back at run 015's level, which routed down to one
violation. The trial was stopped after that pass, at the end of the
session, so its final count and the ECO fallback have not been seen.
