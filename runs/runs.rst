Runs
====

One row per run that decided something. Slack is at SS with 5% derate and
30 ps setup uncertainty. Ideal clocks before the clock tree. Each run has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - :doc:`001-slice-first-synthesis`
     - slice
     - placement
     - +70.5
     - 0
     - not timed
     - not routed
     - not routed
     - 8,840 (cells and SRAMs, 54%)
   * - :doc:`002-top-first-placement`
     - top
     - placement
     - +152.9
     - 0
     - not timed
     - not routed
     - not routed
     - spine 1,958 (12.3%)
   * - :doc:`003-slice-area`
     - slice
     - synthesis
     - not placed
     - not placed
     - not timed
     - not routed
     - not routed
     - 38,496 cells before gated configuration
