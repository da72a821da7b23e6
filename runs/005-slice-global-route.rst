005: first clock tree and global route of the slice
===================================================

The placed slice of run 001 (58,058 cells, ``XBAR_REACH`` 64) went through
the new clock-tree stage and the global route of the routing stage. The
SRAM clock pins were taken off the net for the build and joined to the
nearest leaf of the register tree afterwards.

Report lines of the clock tree::

    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 7224 sinks.
    [INFO CTS-0010]  Clock net "unload_clk" has 348 sinks.
    [INFO CTS-0010]  Clock net "load_clk" has 64 sinks.
    CTS_TREE setup_wns_ps -20.7 setup_tns_ps -20.7 hold_wns_ps -106.9
    [INFO RSZ-0032] Inserted 2015 hold buffers.
    CTS setup_wns_ps 18.9 setup_tns_ps 0.0 hold_wns_ps 13.9

Report lines of the first global route, with a quarter of every layer kept
for the detailed router::

    M2              378606        184636           48.77%             1 /  0 / 15
    M4              406739         44590           10.96%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:07:25
    ROUTE congestion_markers 15 at_sram_pins 0

Diagnosis
---------

The hold repair after the tree is mostly at the SRAM data inputs and at the
lane inputs, whose budgets count from the mean arrival. Setup missed at one
clock-gate enable, which a resize fixed.

All 15 overflow markers belong to one net, ``lane_credit[2]``. Its pin is on
the north edge above the FIFO column (x = 1.6 um) and its driver east of the
column. The route ran down over the SRAMs on M5 and crossed the mask FIFO
on M2 at y = 106 um, where the SRAM leaves no horizontal track. About 27
lane pins lie above the column, and their only short way into the core is
sideways in the 1.08 um between the SRAMs and the die edge, mostly on M4.
With a quarter of M4 kept back, that strip was full. None of the overflow is
beside the SRAM pins.

M4 and M5 carried about a tenth of their tracks and M2 and M3 half or more,
so the fix keeps only a tenth of M4 and M5 back and leaves M2 and M3 at a
quarter.

.. list-table::
   :header-rows: 1

   * - figure
     - 0.25 on M2 to M5
     - 0.25 on M2, M3 and 0.10 on M4, M5
   * - overflow
     - 15
     - 0
   * - overflow beside SRAM pins
     - 0
     - 0
   * - usage M2 / M3 / M4 / M5
     - 49 / 62 / 11 / 10%
     - 50 / 60 / 10 / 10%
   * - wire length (global)
     - 453,331 um
     - 451,025 um
   * - setup / hold (SS / FF, global routes)
     - not reached
     - +42.5 / -0.9 ps, then +40.1 / +14.9 ps after repair
   * - global route runtime
     - 7 min 25 s
     - 3 min 35 s

The stage also deleted no old congestion report before it started, so the
second try first read the report of the first and stopped at its gate. The
report is now removed before each global route. Detailed routing of this
database was started and then stopped for the new synthesis at
``XBAR_REACH`` 32, so its DRC count is not known from this run.
