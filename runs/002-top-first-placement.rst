002: first placement of the top
===============================

The top's own logic synthesized with the slice as a box, the eight slices
placed from the abstract of the placed slice of run 001, and the top's cells
placed in the spine and the south band.

.. image:: 002-top-place.png
   :width: 700

Report lines::

    PLACE cells 16216 slvt 0.0%
    PLACE spine cell area 1957.8 um2 rows 15908.1 um2 utilization 12.3%
    PLACE wns_ps 152.9 tns_ps 0.0

Diagnosis
---------

The abstract of a slice without a clock tree first gave a clock path of
1,008 ps inside the slice model, because the slice's clock gates then drive
their registers unbuffered. On ideal clocks the top subtracted it from every
output arc, and ``ctl_ready`` arrived at -789 ps. The abstract step sets that
path to zero for this view; the routed slice's views carry its real
insertion delay.

Setup is met with margin at SS on ideal clocks. The worst paths are the
``fail_ready`` port into the centre node's skid buffer (+152.9 ps), the halt
request of slice 7 into the centre advance register (+247.6 ps) and the
advance register out to slice 7, 340 um away (+293.8 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - top die
     - 807.840 x 201.960 um (4.000:1)
   * - south band, spine
     - 4.32 um, 20.52 um
   * - channels between slices
     - 6.048 um
   * - top cells (own)
     - 16,216, 1,209 in the band
   * - spine utilization
     - 12.3%
   * - SLVT share
     - 0%

Not checked in this run: hold, shift mode, the FF corner, the top's scan
chains, clock tree, routing and IR drop.
