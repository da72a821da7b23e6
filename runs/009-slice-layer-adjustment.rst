009: slice global route with more of M2 and M3 kept back
========================================================

Run 008's detailed routing had not finished its first pass after 53
minutes on 4 threads (8,317 violations at 90%, 13 GB). Its global route
had put 46% of M2 and 60% of M3 to use and only 14% of M4 and M5, because
M2 and M3 kept only a quarter of their tracks back (the stock flow keeps
half on every layer). This run tried more adjustment on M2 and M3, from the
clock-tree database of the same netlist, judged at global route only.

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4-M5
     - usage M2 / M3 / M4 / M5
     - overflow markers
     - where
   * - 0.25 / 0.25 / 0.10 (run 008)
     - 46% / 60% / 14% / 14%
     - 0
     -
   * - 0.50 / 0.50 / 0.20
     - 51% / 70% / 27% / 37%
     - 46 (M2, one track each)
     - lane nets pushed across the west SRAM (x 0.6 to 8.6 um, y 116.9 and
       118.0 um)
   * - 0.45 / 0.50 / 0.20
     - 49% / 70% / 26% / 37%
     - 40
     - the same
   * - 0.45 / 0.50 / 0.20, with a region adjustment of 0 in the strip above
       the SRAMs
     - not reached
     - not reached
     - the router warned of a capacity underflow in the gcells that the
       SRAMs block (GRT-0114) and ran 50 extra iterations; stopped
   * - 0.45 / 0.50 / 0.10
     - 48% / 69% / 23% / 33%
     - 4 (M3, M4)
     - the east edge of the west SRAM at its top (x 8.6 to 9.1 um, y 148.8
       to 149.9 um), lane nets

Report lines of the last trial::

    M2              180861         86778           47.98%             0 /  0 /  0
    M3              249756        173043           69.28%             0 /  1 /  2
    M4              319791         74692           23.36%             1 /  0 /  2
    M5              312404        104078           33.32%             0 /  0 /  0
    ROUTE congestion_markers 4 at_sram_pins 0

Diagnosis
---------

Every overflow lay on lane nets at the north end of the west SRAM column.
The floorplan put 36 of the north pins above the west SRAM and 14 above
the east one, and the strip between an SRAM's top edge and the die edge
is about 1.1 um high, so those pins had to escape sideways through it or
across the SRAM. The north pins now stand between the two SRAM columns,
1 um clear of each, and the routing stage keeps 0.45, 0.50 and 0.10 back
on M2, M3 and M4 to M5. The gate to detailed routing now reads the
overflow of the route after repair, which the detailed router follows.

No database of this run is kept; run 010 starts again from the floorplan.
