001: first synthesis and placement of the slice
===============================================

The first synthesis of the whole slice RTL at ``XBAR_REACH`` 64 through the
ORFS synthesis (hierarchical, ``-noabc``, empty adder map, the approved cell
list as DONT_USE) and the own floorplan, grid, scan and placement stages.

.. image:: 001-slice-place.png
   :width: 300

Report lines::

    60638 8.34E+03 sce_slice
    15699  2025.22 sce_align_fifo$sce_slice.u_align
     8400  990.769 sce_slice_cfg$sce_slice.u_cfg
     9350  840.522 sce_xbar$sce_slice.u_load_xbar
    [INFO RSZ-0098] No setup violations found
    Design area 8840 um^2 54% utilization.
    PLACE wns_ps 70.5 tns_ps 0.0

Diagnosis
---------

Timing is met at placement with ideal clocks. The tightest path runs from
the flush pulse register through the 32-bit test-cycle counter (16 stages,
14 of them an OR chain from the carry logic that the empty adder map leaves).

Size is the problem. The slice holds 60,638 cells, 7,636 of them flops,
against the planned 27,000. Each crossbar at reach 64 takes 9,350 cells, the
alignment FIFO 15,699 (16 entries of 184 bits with an enable multiplexer per
flop, since the list has no enable flop, and a 16:1 read multiplexer), and the
configuration target 8,400. A trial synthesis of the crossbar at reach 32
gave 4,169 cells.

Decision
--------

- ``XBAR_REACH`` is set to 32, the value within 32 to 64 that comes nearest
  27,000 cells, as the plan asks.
- The alignment FIFO and the configuration target are reworked for area.
- The outline is derived again from the next synthesis, by the same rule.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - cells at synthesis
     - 60,638
   * - flops
     - 7,636
   * - placed cells
     - 58,058
   * - slice die
     - 95.472 x 177.120 um
   * - placed utilization
     - 49.2% of the core
   * - SLVT share (placed)
     - 0%
   * - cells off the list
     - 0

Not checked in this run: clock tree, routing, hold, IR drop. The grid has no
M4 straps yet, because pdngen stopped with PDN-0179 when they were added.
