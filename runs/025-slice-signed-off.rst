025: slice routed from the port-buffer clock tree, signed off
==============================================================

Make routed the slice from run 024's clock tree stage, which buffers every
input that hold repair leaves on logic. Detailed routing on fourteen
threads, with nothing else running, took 1 h 57 min and reached no
violation in its seventh pass:

.. list-table::
   :header-rows: 1

   * - after each pass
     - run 021
     - run 025
   * - 1
     - 10,647
     - 10,824
   * - 2
     - 1,207
     - 1,274
   * - 3
     - 881
     - 879
   * - 4
     - 49
     - 48
   * - 5
     - 11
     - 1
   * - 6
     - 4
     - 1
   * - 7
     - 2
     - 0

Report lines of the stages after the clock tree::

    ROUTE_GLOBAL setup_wns_ps -0.1 setup_tns_ps -0.1 hold_wns_ps -3.1
    ROUTE_REPAIRED cells 41545 area_um2 6155.7 slvt_pct 0.2
    ROUTE_REPAIRED setup_wns_ps 24.8 setup_tns_ps 0.0 hold_wns_ps 14.4
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 36.2 setup_tns_ps 0.0 hold_wns_ps 9.1
    ECO_BEFORE route_violations 0
    ECO_BEFORE unbuffered_inputs 0
    ECO nothing to repair
    FINAL cells 41545 area_um2 6155.7 slvt_pct 0.2

The views were written from the final database, one corner a session. The
LEF abstract differs from run 021's only in the west edge of the M1 to M3
obstructions (0.859 um in place of 0.823 um), so make builds the top again
on it.

Sign-off
--------

A whole ``signoff run -j 8 --record`` on the final database passed::

    PASS  electrical   13 of 13 items passed, 166 s
    PASS  drc          3 of 3 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 1520 s
    SIGNOFF PASS sce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 025
   * - ports without a buffer
     - cfg_addr[1]
     - none
   * - setup at SS, func
     - +35.5 ps
     - +36.2 ps
   * - hold at FF / SS
     - +9.6 ps / +11.5 ps
     - +9.1 ps / +37.8 ps
   * - clock slew at TT
     - 26.6 ps
     - 25.5 ps (0 of 7,532 pins over)
   * - worst slew at SS
     - 0.3057 ns
     - 0.3096 ns (0 pins over 0.32 ns)
   * - static drop VDD / VSS
     - 0.84% / 0.78%
     - 0.84% / 0.78%
   * - DRC on 36 of 144 windows
     - 0
     - 0 (15,240 markers in the 12 stock classes)
   * - mutants, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%

The worst hold path at FF runs from the load FIFO's read pointer to its
SRAM's read address, as in run 021. The two surviving mutants (a stuck
stream reset and an inverted clock-gate clock) and the uncovered branch at
``sce_compare.sv`` line 64 are those of earlier runs.

Own checks on the same database and netlist::

    SCAN SHIFT PASS sce_slice: 8 chains in 67 s
    sce_slice: 42004 instances, 0 off the approved list
    sce_slice: SLVT 0.2% of 41999 cells, limit 25.0%

The record of this run's figures starts ``runs/signoff.csv``. The top is
built again by make on these views (run 026).
