019: slice clock tree with SRAM leaf buffers and port buffers (trial)
=====================================================================

After the ECO of run 017 failed, both slice fixes moved into the clock
tree stage: each SRAM gets a leaf buffer of its own on the parent net of
the register leaf that its clock pins joined, and ``cfg_req`` and
``fmt_unload_valid`` each get a ``BUFx2`` at their pin. The stage ran on
run 013's placed slice in a folder of its own, three times, with the worst
slew on the five former leaves and the new SRAM nets read at SS on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - SRAM clock buffer
     - worst slew at SS
     - where
   * - none (run 013's tree)
     - 116.2 ps
     - ``u_packer/first_pending`` clock pin
   * - ``BUFx4`` beside the leaf's buffer
     - 143.7 ps
     - ``u_packer/u_buffer_low/u_sram/wclk``
   * - ``BUFx4`` beside the SRAM's clock pins
     - 121.4 ps
     - ``u_stream_mask/u_fifo/u_sram/u_sram/wclk``
   * - ``BUFx12`` beside the SRAM's clock pins (taken)
     - 48.6 ps
     - ``u_stream_mask/u_fifo/u_sram/u_sram/wclk``

Each SRAM clock pin loads 25 fF, so a ``BUFx4`` was too weak for the pair.
The stage's figures with the ``BUFx12``::

    CTS u_packer/u_buffer_high/u_sram on clkbuf_sram_0, fed from the parent of clkbuf_leaf_227_core_clk_regs
    [INFO RSZ-0032] Inserted 4924 hold buffers.
    CTS cells 41142 area_um2 6126.3 slvt_pct 0.2
    CTS setup_wns_ps 14.5 setup_tns_ps 0.0 hold_wns_ps 11.6

against 5,231 hold buffers, 41,442 cells, +20.0 ps and +10.8 ps in run 013.
Both ports now drive a buffer only. The sign-off judges clock slew at TT
on the routed slice (82.3 ps in run 013), which needs the full route that
follows this stage (3 h 34 min in run 013); that has not run yet.
