013: slice with pins clear of the M5 straps, routed clean, GDS and views
========================================================================

``make slice-views`` from synthesis on a new build folder, with the slice's
pins kept 0.1 um clear of the M5 strap pairs (the 12 violations left by run
010) and the router on ten threads. Same RTL, outline and stage scripts as
run 010 otherwise.

Report lines::

    FLOORPLAN die 82.512 x 151.200 core 80.784 x 149.040
    FLOORPLAN utilization 46.3% (cells over core less SRAMs)
    PDN 439 M5 pins clear of 38 M5 straps
    PLACE cells 34707 flops 7532
    PLACE wns_ps 24.3 tns_ps 0.0
    [INFO RSZ-0046] Found 3668 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5231 hold buffers.
    CTS cells 41442 area_um2 6147.4 slvt_pct 0.2
    CTS setup_wns_ps 20.0 setup_tns_ps 0.0 hold_wns_ps 10.8
    M2              181037         93057           51.40%             0 /  0 /  0
    M3              249756        172648           69.13%             0 /  0 /  0
    M4              319791         70068           21.91%             0 /  0 /  0
    M5              312404         99704           31.92%             0 /  0 /  0
    ROUTE congestion_markers 0 at_sram_pins 0
    ROUTE_GLOBAL setup_wns_ps 2.6 setup_tns_ps 0.0 hold_wns_ps -7.2
    [INFO RSZ-0032] Inserted 416 hold buffers.
    ROUTE_REPAIRED cells 41858 area_um2 6177.7 slvt_pct 0.2
    ROUTE_REPAIRED setup_wns_ps 24.6 setup_tns_ps 0.0 hold_wns_ps 15.0
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 39.2 setup_tns_ps 0.0 hold_wns_ps 10.1
    ECO nothing to repair
    FINAL cells 41858 area_um2 6177.7 slvt_pct 0.2
    FINAL setup_wns_ps 39.2 setup_tns_ps 0.0 hold_wns_ps 10.1

(Slack in ps, functional mode, SS for setup and FF for hold, 5% derate and
30 ps setup uncertainty; ROUTE and FINAL on extracted parasitics.)

Detailed routing on ten threads, violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 6,680
     - 31.1 min
   * - 1
     - 961
     - 57.0 min
   * - 2
     - 634
     - 35.9 min
   * - 3
     - 63
     - 22.2 min
   * - 4
     - 24
     - 15.1 min
   * - 5
     - 19
     - 9.0 min
   * - 6
     - 4
     - 5.6 min
   * - 7
     - 4 (M3: 3 spacing; M4: 1 short)
     - 1.1 min
   * - 8 (stubborn tiles)
     - 0
     - 36.7 min

The router took 3 h 34 min in all (peak 17.8 GB). Against run 010 the first
pass left 6,680 violations instead of 11,072, and none of the M5 faults
between edge pins and straps came back.

Worst paths (``build/sce_slice/9_final.paths.txt``): setup +39.2 ps at SS
from ``u_ctl/flushing`` to ``u_sequencer/cycle[30]`` (the flush fans out to
the sequencer and the alignment FIFO's clock gates); hold +10.1 ps at FF
from ``u_stream_load/u_decompressor/tokens[1]`` to ``unload[1]``.

The hand-off views (LEF, Liberty at SS, TT and FF each in a session of its
own, netlist, SPEF, GDS, both SDCs) are in ``build/sce_slice/views``.

.. image:: 013-slice-final.png
   :width: 400
