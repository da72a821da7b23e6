Top floorplan
=============

The top is a 4:1 strip. Eight slices stand flush on one row along its south
edge, above a narrow band for the port buffers, and the top's own logic
lies in a spine along the north edge. The flow derives every position from
the slice's abstract and finds the slices by query, so a new slice outline
moves the whole top with it.

Outline
-------

The slice size is read from the slice's LEF. The band and the channels are
rounded up to the grid of the slice origins, which is 0.432 um in x (eight
sites, nine M5 tracks) and 2.16 um in y (eight rows, 45 M4 tracks). The
slice pins then fall on the top's tracks. A margin ``m`` of 16 sites at the
west and east edges keeps the supply shapes off the die edge. The width
follows from the slices, and the spine takes what a 4:1 outline leaves::

    W = 8 w + 7 c + 2 m        H = W / 4        spine = H - band - h

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - slice ``w`` x ``h`` (abstract of the placed slice)
     - 82.512 x 151.200
   * - south band
     - 4.320
   * - channel ``c``
     - 6.048
   * - side margin ``m``
     - 0.864
   * - die ``W`` x ``H``
     - 704.160 x 176.040 (ratio 4.000)
   * - spine
     - 20.520
   * - core
     - 0.864 to 703.296 in x, 0.27 to 175.77 in y

The slices are ``R0`` at ``y`` = 4.32 um and ``x`` = 0.864 + 88.56 ``k`` um
for ``u_slice_k``, ordered by the index in the instance name. Slice 7 then
ends at 703.296 um, on the east edge of the core.

Rows are cut 0.432 um beside and 0.54 um above and below each slice, so the
top has rows in the band, in the channels (5.18 um wide) and in the spine.
Five rows across the middle of the spine (165.24 to 166.59 um) are left
out, as a corridor for the clock trunk (section Clock tree). Every row gets
``TAPCELL_ASAP7_75t_R`` every 25 um and at both ends.

Pins
----

Every south pin stands under the slice pin that it joins, found through its
net, so the port buffer sits on one vertical wire in the band. The lane pins
stand above the slice's lane pins of the same bit. Where that track falls
under an M7 strap pair, or within 0.15 um of one, the pin moves to the
nearest clear M5 track, keeping the order of the slice pins: the pair's via
stacks down to the rails of the edge rows put M5 shapes there, and the
router left 24 violations between them and south port wires (run 012) and
16 at the north edge once the slice's pins had moved (run 014). The
floorplan reports how many pins moved (232 of 1,208 south and 160 of 560
north), and the pdn stage stops if any
M5 port lies within 0.15 um of an M7 strap that it built and that reaches
the edge rows (a floorplan without the clearance stopped it there).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, over slice ``k``
     - ``pat_data[64k+63:64k]``, ``pat_credit[3k+2:3k]``,
       ``pat_stream[2k+1:2k]``, ``pat_valid[k]``, each above its
       ``lane_`` pin
     - M5
   * - north, centre
     - ``core_clk`` at the centre (352.08 um), ``core_rst_n``,
       ``pat_engine_ready``, ``pat_source_ready`` and ``run_`` west of it,
       ``fail_`` east of it
     - M7
   * - south, under slice ``k``
     - ``fmt_`` in channel order (``fmt_load[c]`` beside
       ``fmt_unload[c]``), ``test_si`` and ``test_so[8k+7:8k]``, each
       under its slice pin
     - M5
   * - west, spine
     - ``apb_``, ``test_si[71:64]``, ``test_so[71:64]``
     - M6
   * - west, band
     - ``test_se``, next to the slices' scan pins
     - M6

The centre pins are on M7 because they share the north edge above slice 3
and 4 with lane pins on M5.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - where
   * - M1, M2
     - rails, 0.018 um, on every row
     - band, channels, spine
   * - M6
     - straps, 0.288 um, pitch 10.8 um, and pairs of 0.544 um along the
       middle and both ends of each slice
     - over each slice (macro grid)
   * - M7
     - straps, 0.288 um, pitch 8.856 um (a tenth of the slice pitch)
     - band, channels, spine
   * - M7
     - straps, 0.416 um, pitch 2.214 um
     - over each slice (macro grid)
   * - M8
     - straps, 2.0 um, pitch 10.8 um
     - whole core
   * - M9
     - straps, 1.6 um, pitch 10.8 um, the supply pins
     - whole core

The rails join the M7 straps through via stacks. M6 straps in the spine
would run parallel to the rails and block those stacks under them, which
the grid generator cannot repair (PDN-0179), so M6 is used over the slices
only, where it crosses the slices' M5 supply pins. The M7 pitch puts one
strap pair in the middle of every channel, because a channel is narrower
than an ordinary pitch and its short rails would otherwise meet no strap.
Vias from M6 upwards get a cut pitch (0.078 um up to M8, 0.114 um to M9),
because the default via arrays break the cut spacing rules there.

The stage fails if any supply pin is on a layer other than M9. That check
failed on the first grid, which reached the die edge with rails and straps
and got pins on M1, M2, M6 and M8 there, so the side margin was added.

Nearly all of the top's static drop comes from the slices' 0.6 A. The
drop analysis draws a slice's current at the centres of its supply pin
shapes, which lie along the slice's middle and its two ends, so the wide
M6 pairs run along those lines and the M7 pairs over the slices are dense.
Those M7 pairs belong to the slice grid, because in the spine and the band
every M7 pair has via stacks down to the rails, and doubling them there
raised the first routing pass from 7,430 to 11,148 violations (run 016).
The top routes almost no wire on M7. On run 015's grid (M6 every 10.8 um,
M7 of 0.288 um every 8.856 um, M8 every 21.6 um, M9 every 43.2 um) the
sign-off read 4.81% on VDD and 5.38% on VSS. The grid trials of run 016
estimated 0.70% and 0.48% for this grid, without the top's own cells, and
the sign-off read the same on run 018's route.

The port check failed on run 015's floorplan when the straps in the spine
and the band were 0.416 um wide, as in run 018 (``fmt_load[102]`` beside
the strap at x 140.592 um), and passed on the floorplan that placed the
ports for that width.

Slice views
-----------

The top is built on the routed slice's views: its LEF, its Liberty at SS
and FF with the real insertion delay, and its GDS. For placement and
constraint work before the slice is routed, ``SLICE_VIEW_SOURCE=placed``
takes a LEF and an SS Liberty from the placed slice instead. The SS view
then also stands in at FF, and the top's GDS lacks the slice.

- The LEF is written with ``-bloat_occupied_layers``, so M1 to M5 are
  blocked over the whole slice and the top routes over it on M6 and M7.
- The Liberty is written in its own session with the SS corner alone, from
  the slice constraints without an input driver and with the scan enable
  free.
- The placed slice has no clock tree. Its clock gates drive their
  registers unbuffered, so the model's clock tree path came out at 1,008
  ps, while its arcs are written on the ideal clock. A top on ideal clocks
  subtracts the clock tree path from every output arc (``ctl_ready`` came
  out at -789 ps), so the flow sets the clock tree path to zero in this
  view. The routed slice's views carry the real insertion delay.
- For the same reason the placed view's clock pin has a load of 1,931 fF.
  The top's clock tree cannot be balanced on it, because the H-tree leaves
  that drive it come out some 250 ps behind the top's registers.

Scan
----

The top's flops are swapped for scan flops in a stage of their own between
the power grid and placement, as in the slice. Each ``DFFHQN`` becomes the
``SDFH`` of the same drive and flavour, and each chain inverts at every
stage. A quick initial placement gives the rough locations that order the
chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - part of the spine
   * - 64 to 70
     - ``core_clk``
     - 402 or 403 each, 2,816 in all
     - seven strips of equal count, west to east
   * - 71
     - ``apb_clk``
     - 87
     - the APB slave and its synchronizers at the west end

The scan pins of the top's chains are on the west edge, so a chain runs east
along the northern half of its strip and back west along its southern half,
and both of its ends lie at the strip's west end. The second stage of every
synchronizer is taken out of the location order and stitched straight after
its own first stage. No chain can then end on a first stage, and a first
stage drives nothing outside its synchronizer. ``test_so[63:0]`` pass the
slices' chains straight through.

Once the clock tree is built, chains 64 to 71 are stitched again by clock
leaf, as in the slice, with the same strips, the same ends and their
wiring to the pins, and each synchronizer's stages kept together. That
took the ``core_clk`` shift paths between two leaves from 1,350 to 295 and
the hold buffers on scan inputs from 78 to 19 after global routing, on
stand-in slice views (runs 028). Most of the top's hold buffers drive slice
pins and functional data pins, so the total hardly changed.

Placement
---------

The top's cells are placed from the scan database with the slices fixed,
in the slice's order of steps: a buffer on every port, timing-driven global
placement at a density of 0.45 (0.60 until run 011, whose clusters held
most of the first routing pass's violations), electrical repair, every SLVT cell moved to
its LVT twin, timing repair, and detailed placement. The scan enable is
freed during repair so that it gets a buffer tree to the eight slices.

Setup at SS with ideal clocks, the constraints' 5% derates and 30 ps of
uncertainty, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - WNS, TNS (``core_clk``)
     - +57.1 ps, 0
   * - cells (taps excluded)
     - 16,110
   * - SLVT
     - 0%
   * - spine utilization (cells and taps over spine rows)
     - 15.6% (2,169 of 13,865 um2)

The worst paths now start or end at the west scan pins, because a chain
that serves the east half of the spine runs its ends some 600 um west:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - pair merge node above slice 6 to ``test_so[70]`` (400 ps budget)
     - 57.1
   * - pair merge node above slice 4 to ``test_so[69]``
     - 91.1
   * - ``test_si[70]`` to a lane register above slice 5
     - 138.1
   * - ``ctl_halt_req`` of slice 7 to the centre advance register
     - 167.8

The early run of the sign-off command on the placed top passed its tap,
constraint and exception checks. With the routed slice's views missing, it
found no slice Liberty and did not judge the paths into the slices. Pointed
at the views of the slice after its clock tree (``-D slice_views=FOLDER``),
it passed again with the slice paths judged (19 of 19 constraint items,
16,296 timed endpoints).

The spine is nearly empty because the outline follows the slices. The top
logic lies in clusters above the lane pins, the merge nodes and the centre.

Clock tree
----------

``core_clk`` enters at the north centre. The flow builds an H-tree of three
levels by script along the middle of the spine, and the tree builder grows
only the register trees below it.

.. list-table::
   :header-rows: 1

   * - level
     - buffer
     - place
     - drives
   * - root
     - ``BUFx16f``
     - under the clock pin
     - the trunk, 177.1 um to each side
   * - 1
     - ``BUFx16f``
     - between slices 1 and 2, and 5 and 6
     - two branches of 88.6 um
   * - 2
     - ``BUFx12f``
     - between the slices of each pair
     - two branches of 44.3 um
   * - leaf
     - ``BUFx12f``
     - straight above each slice clock pin
     - the slice pin and the register tap of that slice

The slices stand on one pitch, so the branches of a level have the same
length and every leaf drives the same load. The buffers are legalized next
to their places, in the row under the trunk corridor for the root and
levels 1 and 2, and then fixed.

The H-tree's nets are three M6 tracks wide (96 nm) and route on M6 and
M7. A wire that wide keeps 72 nm from any other M6 shape, and under each
M7 strap pair of the grid the via stacks to the rails put M6 pads one row
apart with 216 nm between them, so no trunk wire passes a strap pair on M6
where there are rows. In run 045 the root's net stepped down to M4 under
each pair (302 vias), and the two halves of the trunk came out 116.1 and
77.6 ps at FF. The corridor has no row, no rail and no via stack, which
leaves 1.296 um of M6 clear across every strap pair. The H-tree's seven
nets are routed alone at the end of the clock tree stage, with every other
net set aside, so that no signal wire takes the corridor's tracks before
them (run 048), and the routing stage starts from their wires. Its router
still reroutes parts of them: in run 049 the root's net ended with 34.8 um
of M4, the half branches with about 96 um each, and the slice clock pins
came out 231.4 to 243.8 ps at SS after routing (201.9 to 256.7 ps in run
048). Each of the top's registers joins the tap
above the nearest slice, and the tree builder grows a tree below each tap
and a small ``apb_clk`` tree at the west end.

The top's registers are balanced to the slices' own. A slice's registers
are clocked, on average, at the arrival on its clock pin plus the mean
register insertion that its SS timing view gives in its library comment.
This mean, not the latest register, is the target, so that the port budgets
count from the same mean arrival whether the slices are timed by their
model or flat. Delay buffers (``BUFx4_ASAP7_75t_SL``, about 20 ps at SS)
go in front of each tap while the mean arrival at its registers is short of
the target by more than half a buffer. The last two then take, one after
the other, the size and flavor of the approved list that ends nearest to
it. The delay buffers are SLVT because their delay at FF is 64% of that at
SS, close to the slice's own tree (62%). With RVT ones (54%), taps balanced
at SS ended about 18 ps before the slices' registers at FF, and the
budgets' reference moved by as much there (first trial of run 034). The
constraints are read again on the built tree, and setup and hold are
repaired at SS and FF with hold buffers from the approved list.

The figures below are from the trial of run 034 on the routed slice's
views (mean register insertion 296.2 ps at SS). The arrivals are at SS on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
   * - input of the level 1 buffers
     - 99.7 to 100.3
   * - input of the level 2 buffers
     - 169.3 to 170.4
   * - input of the leaf buffers
     - 212.9 to 214.3
   * - slice clock pins (insertion of the H-tree)
     - 247.3 to 248.8
   * - target for the top's registers (pin plus 296.2)
     - 543.1 to 544.6
   * - mean at the registers of each tap, after 7 or 8 delay buffers
     - 543.1 to 545.6

The slice pins are thus within 1.5 ps of each other, and every tap ends
within 2 ps of its target. Before the trim, whole buffers left the taps up
to 16 ps after a target that was then the latest slice register (runs 031
and 032).

After the tree, repair at SS and FF took setup from +10.5 to +10.9 ps and
hold from -60.2 to +15.1 ps, with 3,223 hold buffers on 1,033 endpoints
(run 034). The stage ends with 20,226 cells and 0.4% SLVT.
``report_clock_skew`` counts a slice clock pin as a sink without the
slice's insertion delay, so its skew
between the top's registers and the slices (up to 218 ps) does not show the
balance. The table above does.

Routing
-------

Signals and clocks route on M2 to M7 with the cell pins on M1. M8 and M9
carry the supply mesh only. The slices block M1 to M5 over their outline,
so wiring along the strip stays in the spine or crosses the slices on M6
and M7. The global router keeps half of M2 and M3 and a fifth of M4 to M7 back
for the detailed router (a quarter and a tenth until run 011). The
detailed router stops after its first guide-tile passes, since its
stubborn-tile passes took 10 minutes and 26 GB each without a change in
run 011, and the ECO stage routes what is left. Setup and hold are
repaired again on the global routes, with slew and capacitance kept 15%
below their limits for the detailed routes' extra capacitance, and
detailed routing starts only on a route without overflow and with setup
within 20 ps and hold within 5 ps.

The ECO stage times the routed top on extracted parasitics. It stops at
once when setup, hold, slew and capacitance are met and the router left
no violation. Otherwise it repairs slew, setup and hold in that order,
keeps every unchanged cell in place, and routes again the nets of every
new, resized or moved cell, of every cell within 0.5 um of one, and of
every violation in the routing stage's report. Its router stops after
twelve passes. With six, run 041 kept 6 violations: the M6 clock trunk,
which steps between the supply vias of the spine's M7 straps, came too
close to itself and to VSS at four of its steps, and an M2 register clock
net shorted a signal beside it. The same stage with more passes on run
041's routed database reached 0 in its seventh pass, the first
stubborn-tile pass (17 min 31 s of routing in all, 13.8 GB at most on
eight threads).

Hold repair at every stage sees the ``fmt_unload`` and core ``test_si``
inputs 8 ps earlier than their constraints, and restores them afterwards.
It runs once with the scan enable held at 0, with the stage's margin, and
once with it held at 1, with no margin, so that shift paths are repaired
only to their own requirement. The ECO stage lifts the clock nets' spacing
rule from the wires it keeps while it routes, as the slice's does.
Flat timing across the hierarchy read hold at the slices' first flops 4 to
6 ps worse than the top did through the slice's timing view (run 015).

The first global route (on the views of the slice after its clock tree)
had no overflow, and used little of any layer:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 15.1%
     - 8.6%
     - 22.6%
     - 3.2%
     - 7.1%
     - 0.04%

Repair on the global routes took setup from -6.7 to +7.6 ps and hold from
-18.6 to +9.8 ps with 515 more hold buffers, which left 20,069 cells and
0.1% SLVT, and the route again without overflow. The first pass of
detailed routing took 34 minutes on 4 threads and left 10,221 violations,
mostly spacing, end-of-line and shorts on M2 to M4 in the dense clusters of
the spine, and few at the slice pins. That run was stopped there, so the
top has no routed database yet.

Not done
--------

- The ECO stage's fallback after DRT-1231 (every signal net routed again
  from its guides) has not run. Its rerouting ran in runs 026 and 027 and
  reached no violation in five passes each time.
- The shift mode is repaired with the scan enable free, but not reported
  on its own.
