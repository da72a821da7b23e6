012: top on stand-in views of the slice with its new pins, to detailed routing
==============================================================================

After the slice's north pins moved (run 010), the top was built again
from its netlist with ``make top-route`` and views of the slice after its
clock tree (``build/sce_slice/6_cts.odb`` of run 010, placement
parasitics, a session for each of SS, TT and FF, from a script in the
build folder). These were given to make as ``SLICE_LEF``,
``SLICE_LIBERTY`` and ``SLICE_LIBERTY_FAST`` on its command line. The
placed slice's views (``SLICE_VIEW_SOURCE=placed``) had an insertion delay
of zero, and with them hold repair after the top's tree ran out of buffers
(RSZ-0060 after 5,217), as in run 006.

Report lines::

    FLOORPLAN die 704.160 x 176.040 ratio 4.0000
    FLOORPLAN south band 4.320 channel 6.048 spine 20.520
    SCAN 2903 flops on 8 chains
    CTS setup_wns_ps 18.5 setup_tns_ps 0.0 hold_wns_ps 14.9 hold_with_scan_ps 14.9
    ROUTE_REPAIRED cells 20256 area_um2 2585.8 slvt_pct 0.1
    ROUTE_REPAIRED setup_wns_ps 0.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_with_scan_ps 10.0
    ROUTE drc_violations 25
    ROUTE setup_wns_ps 22.3 setup_tns_ps 0.0 hold_wns_ps 10.1 hold_with_scan_ps 10.1

Detailed routing on 6 threads left 8,009 violations after pass 0, 383
after pass 2 and 25 after pass 5. Three attempts were lost:

- The first stopped after the router on the wire-length loop of the
  stage (OpenROAD's Tcl binding returns ``dbWire getLength`` as a
  pointer); the loop is gone.
- The second was stopped by a debugger after pass 5, as decided from run
  011, and reached extraction (setup +22.3 ps, hold +10.1 ps, extracted).
  The stage script had been edited while the session ran, and OpenROAD
  reads a script as it goes, so the session stopped on a broken line after
  its last report, and the flow deleted the written database with the
  failed stage. A failed stage now keeps its database as ``*.failed.odb``,
  and no script is edited while a stage reads it.
- The third run of the stage, with the router stopped after pass 5 by its
  own setting, was started at 02:55.

The router's report of the first attempt (24 violations, the same set)
places every one on M5 at the bottom edge of the die (y 0.243 to 0.297
um), between a south port wire (``fmt_unload[21 + 64k]``,
``fmt_load[197]``, ``[261]`` and others) and VSS: each south port sits on
its slice pin's x, and where that falls on an M7 strap, the strap's via
stack to the bottom row's rail puts an M5 landing there. The routers
cannot move either. The fix belongs to the floorplan: keep the south
ports off the x-range of each M7 strap.
