008: slice at reach 32 through clock tree and routing
=====================================================

The reworked slice RTL (``XBAR_REACH`` 32, gated alignment FIFO and
configuration registers) went through the whole flow from synthesis with
``make slice-views``: floorplan, grid with the M4 straps of run 004, scan,
placement, clock tree and the routing stage with the layer adjustments of
run 005.

Report lines::

    35250  6.3E+03 sce_slice
    FLOORPLAN die 82.512 x 151.200 core 80.784 x 149.040
    PLACE cells 34742 flops 7532
    PLACE wns_ps 19.8 tns_ps 0.0
    [INFO CTS-0011]  Clock net "core_clk" for macros has 163 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3000 sinks.
    CTS_TREE setup_wns_ps -35.3 setup_tns_ps -222.7 hold_wns_ps -108.7
    [INFO RSZ-0046] Found 3670 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5057 hold buffers.
    CTS setup_wns_ps 8.6 setup_tns_ps 0.0 hold_wns_ps 10.4
    Total          1263633        432432           34.22%             0 /  0 /  0
    ROUTE congestion_markers 0 at_sram_pins 0
    ROUTE_GLOBAL setup_wns_ps -15.4 setup_tns_ps -16.4 hold_wns_ps -11.6
    [INFO RSZ-0032] Inserted 729 hold buffers.
    ROUTE_REPAIRED setup_wns_ps 12.8 setup_tns_ps 0.0 hold_wns_ps 14.7

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS / TNS at SS (ps)
     - hold at FF (ps)
     - runtime
   * - placement
     - 34,742
     - 57%
     - +19.8 / 0 (ideal clocks)
     - not timed
     - 6.6 min
   * - clock tree and repair
     - 41,281
     - 63%
     - +8.6 / 0
     - +10.4
     - 3.2 min
   * - global route and repair
     - 42,010
     - 63%
     - +12.8 / 0
     - +14.7
     - 14.5 min

Utilization here is cells and SRAMs over the core. Setup and hold are the
worst over the SS and FF corners loaded together, in functional mode, on
placement or global-route parasitics. SLVT is 0.2% of the cells, and the
global route uses 46, 60, 14 and 14% of M2 to M5 with no overflow, none of
it beside the SRAM pins (327,275 um of wire).

Diagnosis
---------

The grid with M4 straps, the clock tree and the global route work at the
new size. Hold is the cost. The tree itself is balanced: at SS the 3,005
flops on free-running leaves see 303 to 353 ps of latency and the 4,532
gated flops 297 to 331 ps, both with a mean of 312 ps. Of the 4,028 buffers
named as hold buffers after the tree, 3,111 drive a scan input (``SI``)
directly and 715 another hold buffer, and only 216 drive a ``D`` pin. The
chains are stitched by location, so each shift path is a bare wire from one
flop's ``QN`` to its neighbour's ``SI``, and any skew between two leaves
beyond the hold uncertainty (8 ps) and the repair margin (15 ps) costs a
buffer on that wire.

Detailed routing took 11.5 min for pin access alone. Its first pass at 4
threads reached 90% after 53 min with 8,317 violations and 13 GB of memory::

    Completing 60% with 5805 violations.
    Completing 80% with 8317 violations.
    Completing 90% with 8317 violations.
    elapsed time = 00:53:29, memory = 13155.68 (MB).

It was stopped there at the end of the working time, so the DRC count, the
extracted timing, the ECO, final and view stages and the sign-off run are
not known from this run. The global route left no overflow, and where the
violations of the first pass lie was not examined.

Next
----

- Stitch the chains in the order of the clock leaves, so that neighbours
  in a chain share a leaf, and repair shift-path hold without the extra
  margin that the functional paths keep. Both cut the hold buffers and the
  time of detailed routing.
- Finish detailed routing and run the ECO, final and view stages and the
  sign-off run on its database.
