006: top clock tree on the placed slice's view
==============================================

The top was placed again from its new scan stage (2,903 flops in eight
chains) on the views of the placed slice (82.5 x 151.2 um after the RTL
change), and then went through the new clock-tree stage: the scripted
H-tree to the eight slice clock pins, the register trees below the eight
taps, the balance against the slice's insertion delay, and repair at SS
and FF.

.. image:: 007-top-place.png
   :width: 700

Report lines::

    SCAN chain 64: 402 flops, test_si[64] to test_so[64]
    SCAN chain 71: 87 flops, test_si[71] to test_so[71]
    PLACE wns_ps 57.1 tns_ps 0.0
    CTS slice insertion delay from its SS view 0.0 ps
    CTS tap 3: slice pin 1262.8 ps, target 1262.8 ps, register mean 1531.1 ps, 0 delay buffers
    CTS_TREE setup_wns_ps -124.0 setup_tns_ps -1292.8 hold_wns_ps -180.1
    1136.42 source latency u_slice_3/core_clk ^
    -1536.56 target latency u_merge_pair_1/out_data[35]$_DFFE_PP_/CLK ^
    -519.70 hold skew
    [INFO RSZ-0046] Found 3086 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5203 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The placed slice has no clock tree, so its view gives the clock pin a load
of 1,931 fF (every gate and register of the slice on one net) and an
insertion delay that the view sets to zero. Each leaf of the H-tree drives
that load, and the clock reached the slice pins at 1,136 to 1,263 ps,
while the register trees below the taps, which start from the same leaf
nets, put the top's registers at 1,504 to 1,540 ps. The top's registers
were thus 250 ps late against the slices, which no delay buffer can cure.
Every path from a slice to a top register or to a south output port then
failed hold by about that much, and hold repair ran out of buffers.

Both figures come from the stand-in view. The routed slice's view has a
clock pin that drives one buffer, and an insertion delay of about 300 ps
(slice clock tree, run 005), so the leaves are fast and the taps get delay
buffers to meet it, as the stage intends.

A trial without hold repair took the same database through global routing
with no overflow (6.4% of the resources used, M7 almost empty) to check the
routing stage.

.. list-table::
   :header-rows: 1

   * - figure
     - placed view (this run)
     - routed view
   * - slice clock pin load
     - 1,931 fF
     - one buffer
   * - slice insertion delay
     - 0 (set so in the view)
     - from the routed slice
   * - arrival at the slice pins
     - 1,136 to 1,263 ps
     - pending
   * - mean arrival at the top's registers
     - 1,504 to 1,540 ps
     - pending
   * - hold repair
     - failed, RSZ-0060 after 5,203 buffers
     - pending

Fix: the top's clock tree waits for the routed slice's views, which
``flow/top.mk`` takes by default. ``SLICE_VIEW_SOURCE=placed`` is kept for
placement and constraint work only.
