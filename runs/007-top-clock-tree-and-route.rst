007: top clock tree, routing and final database
===============================================

The routed slice's views were not yet written, so the top was built from
its netlist onwards on views taken from the slice after its clock tree
(``build/sce_slice/6_cts.odb``, placement parasitics): a LEF blocked on M1
to M5, and Liberty at SS and FF, each in a session of its own, from the
slice constraints without an input driver and with the scan enable free.
That view has the slice's real clock tree (insertion 307.7 ps at SS, clock
pin load 21 fF). Its latency may differ from the routed slice's by a few
tens of picoseconds, so every figure here is an estimate until the top is
built again on the routed views. These views came from a session of their
own with the commands of the slice's view stage, on placement parasitics
in place of the SPEF, and the flow has no target for them.

.. image:: 007-top-place.png
   :width: 700

Report lines of the clock tree::

    CTS slice insertion delay from its SS view 307.7 ps
    CTS tap 3: slice pin 250.2 ps, target 557.6 ps, register mean 568.9 ps, 5 delay buffers
    CTS tap 0: slice pin 250.8 ps, target 558.2 ps, register mean 544.1 ps, 5 delay buffers
    CTS_TREE setup_wns_ps -4.4 setup_tns_ps -29.8 hold_wns_ps -67.4
    [INFO RSZ-0046] Found 616 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2852 hold buffers.
    CTS cells 19554 area_um2 2534.2 slvt_pct 0.1
    CTS setup_wns_ps 12.6 setup_tns_ps 0.0 hold_wns_ps 15.0

Report lines of the routing stage::

    ROUTE congestion_markers 0
    ROUTE_GLOBAL setup_wns_ps -6.7 setup_tns_ps -11.4 hold_wns_ps -18.6
    [INFO RSZ-0032] Inserted 515 hold buffers.
    ROUTE_REPAIRED cells 20069 area_um2 2571.8 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 9.8

Report lines of the first pass of detailed routing, which took 34 minutes
on 4 threads (violations by layer)::

    [INFO DRT-0199]   Number of violations = 10221.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing      151    239      0    429      0    387      0    288      0    489      0
    Recheck              2   1499      0    897      0    186      0     36      0     48      0
    Short                0    666     28    460      6    545     12    139     17    116      0
    eolKeepOut           0   1599      0    197      0    540      0    181      0    139      0

The run was stopped at the start of the second pass, so the ECO and final
stages and the GDS were not reached, and the sign-off command was not run
on a routed top.

Diagnosis
---------

The H-tree is even: the eight slice pins see the clock at 249.3 to
250.8 ps. A delay buffer ahead of a tap moves its registers by about 30 ps
at SS, so a tap can end up to 15 ps either side of its target. The first
balance stopped once a tap was within 12 ps short, and tap 0 then overshot
by 19.5 ps. The loop now measures the step of the last buffer and stops
while the shortfall is below half of it.

Hold repair after the tree still needed 2,852 buffers on 616 endpoints,
about five each. Tracing the buffer chains in the netlist of the stage:

.. list-table::
   :header-rows: 1

   * - chains
     - from
     - to
   * - 536
     - north input port buffers (lanes)
     - the D pins of the lane port registers
   * - 540
     - south inputs (``fmt_unload``)
     - their port buffers, in front of the slice pins
   * - 60
     - the scan inputs and chain neighbours
     - SI pins

Both port groups have a minimum input delay of 0 from the mean arrival at
the top's registers. At FF the slice's clock tree is slower than the top's
delay buffers in proportion, so the slices' registers clock after the top's
mean and every unload input needs a hold chain. The delay buffers are RVT
and the slice's tree is LVT, which the next build should match, and the
balance should be checked at FF as well as at SS. Setup held its margin.

The detailed router's violations lie mostly on M2 to M4, where the top's
logic sits in dense clusters above the lane pins and at the centre, and few
on M5 at the slice pins. Global routing gave no overflow, so it saw none of
this. The clusters are placed at a density of 0.60 and then took 3,367 hold
buffers in place. Before the next run the clusters should be spread (a lower
placement density in the spine, which has 85% of its rows free) and the
hold chains on the port inputs cut by balancing at FF, and the next
detailed route judged on its first pass.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - detailed route, first pass
   * - cells
     - 16,083
     - 19,554
     - 20,069
     - 20,069
   * - setup WNS at SS (ps)
     - +54.0 (ideal clocks)
     - +12.6
     - +7.6
     - not extracted
   * - hold WNS, SS and FF (ps)
     - not timed
     - +15.0
     - +9.8
     - not extracted
   * - overflow or violations
     - not routed
     - not routed
     - 0 overflow
     - 10,221 violations
