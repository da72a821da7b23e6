016: top power grid trials for the static drop
==============================================

Run 015's sign-off read a static drop of 4.81% on VDD and 5.38% on VSS at
the top, against its share of 1%, the same in all eight slices. We rebuilt
the power grid stage on run 015's floorplan with one change at a time and
analysed each grid with ``runs/016-grid-trial.tcl``: OpenROAD's
``analyze_power_grid`` with every slice drawing 52.05 mW (run 013's power),
the M9 pins as ideal sources, the extraction rules' resistances, and no top
cells placed. On run 015's grid it gave 4.81% and 5.38%, the sign-off's
figures, so the slices' own current makes nearly all of the drop. Each
trial took about 90 seconds.

The analysis gives a hard block's current to the centres of its supply pin
shapes. The slice's LEF has, for every M5 strap, one shape along its whole
height and two short ones at its ends, so each slice draws its current at
three lines: its middle and its two ends. Straps that cross those lines
helped most, and straps elsewhere little.

.. list-table::
   :header-rows: 1

   * - trial (changes to run 015's grid)
     - VDD
     - VSS
   * - run 015's grid: M6 0.288 um every 10.8 um, M7 0.288 um every 8.856 um, M8 1.6 um every 21.6 um, M9 every 43.2 um
     - 4.81%
     - 5.38%
   * - M6 pairs moved so that one sits on the middle line
     - 6.63%
     - 3.40%
   * - M6 every 2.7 um
     - 3.23%
     - 2.78%
   * - M7 every 4.428 um
     - 4.08%
     - 4.25%
   * - M8 every 10.8 um
     - 4.00%
     - 4.32%
   * - M9 every 21.6 um
     - 4.12%
     - 4.78%
   * - an added M6 pair along each end of the slice
     - 3.13%
     - 2.74%
   * - an added M6 pair along the middle
     - 4.11%
     - 4.88%
   * - both, with M8 every 10.8 um and M9 every 21.6 um
     - 1.67%
     - 1.37%
   * - and M7 every 4.428 um
     - 1.13%
     - 1.00%
   * - and M9 every 10.8 um, M8 2.0 um wide, M6 every 5.4 um
     - 0.98%
     - 0.79%
   * - and the added pairs 0.544 um wide
     - 0.87%
     - 0.56%
   * - and M7 0.416 um wide
     - 0.73%
     - 0.54%
   * - the same with M6 every 10.8 um
     - 0.77%
     - 0.58%
   * - M6 every 10.8 um with the added pairs, M7 of 0.416 um at a tenth of the slice pitch and four times as dense over the slices, M8 2.0 um and M9 every 10.8 um (the grid taken)
     - 0.70%
     - 0.48%

Moving the regular M6 pairs onto the middle line made VDD worse, because
it took VDD's straps away from both ends.

A trial route of the grid with M7 pairs every 4.428 um across the whole die
and M6 every 5.4 um over the slices (placed, clock tree and global route on
run 013's slice views, router on four threads) left 11,148 violations after
its first pass, against 7,430 in run 015: M6 spacing rose from 495 to 1,166
and M3 shorts from 363 to 1,106. Every M7 pair in the spine and the band
has via stacks down to the rails, which block M3 to M6 there, and the top
routes 52 mm of wire on M6, much of it over the slices. That trial was
stopped after its first pass.

The grid taken therefore keeps the top grid's M7 pairs at a tenth of the
slice pitch (0.416 um wide now) and M6 every 10.8 um, and adds the 0.544 um
M6 pairs along the middle and both ends of every slice. Over the slices the
slice grid draws M7 pairs four times as dense as the top grid's, in place
of its pairs there. They have no via stacks to rails, and the top routes
only 0.7 mm of wire on M7. M8 is 2.0 um wide every 10.8 um and M9 every
10.8 um, on layers that carry power only. The wider M7 pairs of the top
grid move a few more ports off them in the floorplan, and the pdn stage now
checks the ports only against the straps that reach the edge rows::

    FLOORPLAN south ports 1208, 272 moved off the M7 strap pairs
    FLOORPLAN north ports 560, 176 moved off the M7 strap pairs
    PDN M7 strap pitch 8.856 offset 6.296
    PDN 1768 M5 ports clear of 606 M7 straps

These figures leave out the top's own cells (about 9 mW of run 015's 425 mW)
and rest on the slice's power from its own run, so they are estimates.
The sign-off figure comes from the run that routes this grid.

Run 018 routed this grid. Its M7 pairs of 0.416 um in the spine then
proved too wide for the spine's routing, and they are 0.288 um again, with
the same estimate (0.70% and 0.48%), since the drop comes from the pairs
over the slices.
