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

Sign-off
--------

``signoff run signoff/sce_slice.toml -j 4`` on this database. Every check
passed but for:

- clocks: 37 of 7,532 clock pins over the 60 ps slew limit at TT, worst
  82.3 ps at ``u_packer/first_pending``. The pins lie on the five leaf nets
  that also carry the SRAMs' ``wclk`` and ``rclk``, which are hung on the
  register tree after it is built (leaf 228 drives seven flops and the low
  fail buffer's clock pins, 15 um away, from one BUFx8).
- electrical: ``cfg_req`` and ``fmt_unload_valid`` meet logic with no port
  buffer between.
- mutants: 22 of 30 caught (73.3%, the limit is 85%). A new bench run
  (``+test=maps``) then caught 28 of 30 (93.3%) in ``--only
  lock,design,bench,coverage,mutants``; its runs took 46 s in all, over the
  40 s that the sign-off advises.
- record: written by the first whole run that passes.

Figures: setup +39.2 ps (SS), hold +10.2 ps (FF) and +35.7 ps (SS) in
functional mode, +5,464 ps setup in shift; clock skew 45.7 ps, port skew
25.7 ps; static drop 0.33% on each rail (2.3 mV, at the low fail buffer);
DRC 0 beyond the stock classes (36 of 144 windows); 52.0 mW; 250,961 um of
wire and 435,180 vias. LVS traced metal only (the kit has no LVS deck),
and the kit has no antenna rules.
