010: slice with the north pins between the SRAM columns, to detailed routing
============================================================================

``make slice-route`` from the floorplan, with the north pins 1 um clear of
both SRAM columns and the routing stage's adjustments of 0.45, 0.50 and
0.10 on M2, M3 and M4 to M5 (run 009). Detailed routing on 8 threads.

Report lines::

    FLOORPLAN die 82.512 x 151.200 core 80.784 x 149.040
    FLOORPLAN utilization 46.3% (cells over core less SRAMs)
    PLACE cells 34759 flops 7532
    PLACE wns_ps 40.6 tns_ps 0.0
    CTS_TREE setup_wns_ps -87.0 setup_tns_ps -955.4 hold_wns_ps -120.2
    [INFO RSZ-0046] Found 3649 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5519 hold buffers.
    CTS cells 41782 area_um2 6172.5 slvt_pct 0.2
    CTS setup_wns_ps 7.5 setup_tns_ps 0.0 hold_wns_ps 10.8
    M2              180858         93573           51.74%             0 /  0 /  0
    M3              249756        174297           69.79%             0 /  0 /  0
    M4              319791         70367           22.00%             0 /  0 /  0
    M5              312404         98499           31.53%             0 /  0 /  0
    ROUTE congestion_markers 0 at_sram_pins 0
    ROUTE_GLOBAL setup_wns_ps -18.8 setup_tns_ps -42.6 hold_wns_ps -16.0
    [INFO RSZ-0032] Inserted 464 hold buffers.
    ROUTE after repair congestion_markers 0 at_sram_pins 0
    ROUTE_REPAIRED cells 42247 area_um2 6206.6 slvt_pct 0.2
    ROUTE_REPAIRED setup_wns_ps 13.2 setup_tns_ps 0.0 hold_wns_ps 15.0

Detailed routing, violations after each pass (8 threads):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 11,072
     - 29.0 min
   * - 1
     - 1,364
     - 48.7 min
   * - 2
     - 976
     - 43.4 min
   * - 3
     - 130
     - 27.8 min
   * - 4
     - 106 (M5: 56 spacing, 26 end-of-line keep-out, 11 end-of-line, 3
       shorts; M3 and M4: 10)
     - 5.4 min
   * - 5
     - 101
     - about 5 min
   * - 6 to 8
     - 96 after pass 8 (all on M5)
     - about 10 min
   * - 9 (stubborn tiles)
     - 12
     - about 19 min

The route stage of this run had no limit on the router's passes (64 by
default), each stubborn-tile pass took 10 to 20 minutes, and the stage
script still had the wire-length loop that stopped run 012 after routing.
The database was therefore taken from the running session with gdb: its
search-and-repair function returned at once from pass 10 on, and
OpenROAD's ``writeDb`` was called where the router returns, before the
script's later lines. The rest of the stage (antenna check, database,
extraction and SPEF) ran from a one-off script in the build folder with
the stage's own commands. The committed route stage now stops the router
after pass 9 and has no wire-length loop, so ``make`` repeats this
database. The stage's log was overwritten by a later start of the stage
that was stopped at once; the figures above were read from it beforehand.

After routing, the ECO stage found timing met and kept the database as it
was. A detailed-routing pass started on it for the 12 violations rerouted
every tile (327 new violations a third of the way through its first pass,
after 10 minutes) and was stopped; the ECO stage no longer routes when
timing is met. Final stage, GDS and the hand-off views (LEF, Liberty at
SS, TT and FF, each in a session of its own, netlist, SPEF, GDS) followed
with ``make slice-views``.

Report lines::

    ROUTE cells 42247 area_um2 6206.6 slvt_pct 0.2
    ROUTE setup_wns_ps 17.3 setup_tns_ps 0.0 hold_wns_ps 6.6
    ECO nothing to repair
    FINAL cells 42247 area_um2 6206.6 slvt_pct 0.2
    FINAL setup_wns_ps 17.3 setup_tns_ps 0.0 hold_wns_ps 6.6

(Functional mode, worst of SS and FF, extracted parasitics.) The worst
setup path runs from the input ``rec_ready`` to the write port of the fail
buffer's low SRAM.

.. image:: 010-slice-final.png
   :width: 400

The 12 violations left, all on M5 (7 spacing, 3 end-of-line spacing, 2
end-of-line keep-out), lie between a signal pin on the die edge and a
supply strap beside it: ``fmt_unload[12]``, ``[53]`` and ``[57]`` and
``fmt_load[45]`` at the south edge (y 0.275 um) and ``rec_data[47]``,
``[48]`` and ``[93]`` at the north edge (y 150.9 um). Pins are spread
evenly along their edge without regard to the M5 straps, so a few land
within end-of-line spacing of one. The fix belongs to the floorplan: keep
pins off the tracks next to each M5 strap.

Clock tree
----------

On the clock-tree database of run 009 (same netlist, before the pin move;
placement parasitics, read by a script in the build folder), the clock
pins of the flops lie between 310 and 369 ps at SS; the gated branches' means lie between 319 and 354 ps, so the
tree builder balanced the 163 clock gates against the free-running
branches. The setup skew of 209 ps that the stage reports is that of the
clock gates' own clock pins (175 to 267 ps), which sit higher in the tree.
The 3,649 hold endpoints after the tree therefore come from the 50 ps
spread between leaves and the 15 ps margin, mostly on scan shift paths,
not from unbalanced gates.
