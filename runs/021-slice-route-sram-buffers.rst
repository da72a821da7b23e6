021: slice routed with the SRAM leaf buffers and port buffers
=============================================================

Make rebuilt the slice from its clock tree stage, which now gives each
SRAM a BUFx12 beside its clock pins and buffers ``cfg_req`` and
``fmt_unload_valid`` (run 019). The clock tree stage and global routing
gave run 019's figures::

    CTS u_packer/u_buffer_high/u_sram on clkbuf_sram_0, fed from the parent of clkbuf_leaf_227_core_clk_regs
    [INFO RSZ-0032] Inserted 4924 hold buffers.
    CTS cells 41142 area_um2 6126.3 slvt_pct 0.2
    CTS setup_wns_ps 14.5 setup_tns_ps 0.0 hold_wns_ps 11.6
    ROUTE congestion_markers 0 at_sram_pins 0
    ROUTE_GLOBAL setup_wns_ps -0.2 setup_tns_ps -0.2 hold_wns_ps -3.1
    [INFO RSZ-0032] Inserted 432 hold buffers.
    ROUTE_REPAIRED cells 41574 area_um2 6157.8 slvt_pct 0.2
    ROUTE_REPAIRED setup_wns_ps 24.7 setup_tns_ps 0.0 hold_wns_ps 14.4

First try
---------

The first try routed on ten threads while the top's trial (run 022)
routed beside it on five. Its third pass was stopped by the kernel when
the top's sign-off and flat timing started next to it::

    Completing 80% with 816 violations.
    Killed
    Out of memory: Killed process 27432 (openroad.bin) total-vm:19024812kB, anon-rss:18373720kB

The router held 18 GB, and the four flat-timing sessions and the
sign-off's tools took the rest of the 48 GB. Nothing of the try was kept.
The slice's router now has fourteen threads and runs with no large job
beside it, since it is the longest stage of the flow.

Second try
----------

Passes on fourteen threads, with the top's sign-off deck (four KLayout
processes) beside the first three:

.. list-table::
   :header-rows: 1

   * - after each pass
     - run 013
     - run 021
   * - 1
     - 6,680
     - 10,647
   * - 2
     - 961
     - 1,207
   * - 3
     - 634
     - 881

The first pass's violations are mostly on M2 and M3 (2,231 and 1,498
rechecks, 2,457 end-of-line keep-outs on M2), spread over the core.
