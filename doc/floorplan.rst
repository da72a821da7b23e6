Slice floorplan
===============

The slice is a tall strip with two SRAM columns in its northern part and the
crossbars in the south, next to the channel pins. Its outline follows from
the synthesis at RTL freeze and from the 4:1 outline of the top, and is
fixed in the floorplan stage since then (82.512 x 151.200 um).

Outline
-------

We size the core for 46% starting utilization, which the specification
defines as the synthesized standard-cell area over the core area left by the
SRAMs. With cell area ``A``, five SRAMs of 8.36 x 33.6 um (1,404.5 um2) and
margins ``mx`` and ``my`` between die and core, the core must hold::

    (W - 2 mx) (H - 2 my) = A / 0.46 + 1404.5

The top places eight slices in one row with seven channels of 6 um, a south
band of 4 um and a spine of 20 um. A 4:1 top then needs::

    8 W + 7 x 6 = 4 (4 + H + 20)    so    W = H / 2 + 6.75

The two equations give a quadratic in ``H``. We then round ``H`` to a
multiple of 2.16 um (eight rows, 45 M4 tracks) and ``W`` to a multiple of
0.432 um (eight sites, nine M5 tracks). A mirrored or shifted copy of the
slice in the top thus stays on the row and track grids. The margins are four
rows (1.08 um) at the top and bottom and 16 sites (0.864 um) at the sides.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cell area ``A`` (first synthesis, ``XBAR_REACH`` 64)
     - 6,962 um2
   * - core needed
     - 16,539 um2
   * - slice die
     - 95.472 x 177.120 um
   * - slice core
     - 93.744 x 174.960 um
   * - starting utilization
     - 46.4%
   * - top outline
     - 805.8 x 201.1 um, ratio 4.006

The first synthesis held more than twice the planned cells (60,600 against
27,000), so this outline was larger than the planned 78 x 144 um. The same
derivation on the synthesis at RTL freeze gave 82.512 x 151.200 um, which the
floorplan stage now sets. A later RTL change keeps it, and the floorplan
check holds its starting utilization to 46% within one point.

SRAM columns
------------

Every pin of ``fakeregfile_128x64`` is on its west edge on M4, and its supply
pins are M4 bars across the macro.

- The three stream FIFOs stand on the west edge of the core, flush with it
  and stacked from its top: expected, mask, load. They are mirrored (``MY``),
  so their pins face east into the core. The load FIFO is lowest, nearest the
  load crossbar.
- The two fail-buffer SRAMs stand on the east edge, flush with it and stacked
  from the top, unmirrored (``R0``), so their pins face west.
- Each column has a soft placement blockage 6 um wide beside its pin edge
  over its full height. The global placer leaves that strip to the pin
  escapes, and later repair steps can still put hold buffers there.
- Macro origins lie on a 48 nm step, so the SRAM pins fall on M4 tracks.

Rows are cut 1 um around each SRAM. Because the columns are flush with the
core edge, no short row is left between a column and the edge, and every row
gets taps (``TAPCELL_ASAP7_75t_R`` every 25 um and at both row ends).

Pins
----

Every signal pin is on M5, on the track grid.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east
   * - north
     - ``lane_``, ``cfg_``, ``core_clk`` at the centre, ``ctl_``, ``rec_``
   * - south
     - ``test_``, then ``fmt_load[c]`` beside ``fmt_unload[c]`` for
       ``c`` = 0 to 63, then ``fmt_unload_valid``, ``fmt_shift``,
       ``fmt_se``, ``fmt_capture``

The north pins stand between the two SRAM columns, 1 um clear of each:
the strip between an SRAM's top edge and the die edge is about 1.1 um high,
and with 50 pins above the SRAMs the global route overflowed there (runs
009). The ``lane_`` pins thus lie just east of the FIFO column and the
``rec_`` pins just west of the fail-buffer column. Pins of a group are
spread evenly over the clear tracks of their part of the edge, at least two
tracks apart. A track is clear 0.1 um or more from each M5 strap pair:
straps reach to 0.288 um from the die edge, and the router left 12
end-of-line and spacing violations between pins and straps beside them
(run 010). The pdn stage stops if any M5 pin lies within 0.1 um of a strap
that it built (a floorplan without the clearance stopped it there).

Power grid
----------

The grid has M1 and M2 rails on every row, M4 straps and M5 straps (0.12 um
wide, 4.32 um pitch) over the whole core, the M5 straps over the SRAMs too.
The M5 straps are the slice's supply pins, which the top joins from M6. Over
each SRAM the M5 straps connect to its M4 supply bars.

The rails reach M5 through M2 to M5 via stacks, and each stack needs an M4
pad beside its rail. An M4 strap of 0.12 um leaves too little room between
two rails 0.27 um apart, and the grid generator then stops (PDN-0179). The
M4 straps are therefore of minimum width (0.024 um), one pair every 4.32 um,
each strap centred between two rails, and they join the M5 straps. They stop
short of the SRAMs.

Scan
----

Each ``DFFHQN`` flop is replaced by the ``SDFH`` of the same drive and
flavour. Both store the inverse of ``D`` and drive ``QN``, so the function is
unchanged, and each chain inverts at every stage. After a quick initial
placement the flops are split by x position into eight strips of equal count.
Chain ``k`` runs from ``test_si[k]`` up the western half of strip ``k`` and
back down its eastern half to ``test_so[k]``, so both ends lie near the scan
pins at the south edge.

Placement
---------

Global placement is timing-driven at a target density of 0.60, because the
crossbars are wire-bound. Electrical repair follows. Synthesis maps for
speed and leaves far more SLVT cells than the specification's 25%, so every
SLVT cell is then moved to its LVT twin, which has the same footprint, and
timing repair takes SLVT back only on paths that need it. Detailed placement
legalizes the result. Setup is reported at SS with the constraints' 5%
derates and 30 ps of uncertainty, on ideal clocks.

The functional constraints hold ``test_se`` at 0, and repair leaves a
constant net alone. The placement stage therefore frees ``test_se`` until its
timing report, so that repair builds a buffer tree for the scan enable of
some 7,600 flops.

Clock tree
----------

``core_clk`` enters at the centre of the north edge. The tree is built on
the placed slice from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with a
``BUFx12`` root), and the wires are estimated as M5 (19 ohm/um) instead of
the platform's 51 ohm/um. The load-side and unload-side clock gates each
drive a subtree of their own.

The tree builder would put the SRAMs on a macro tree of their own, clocked
well before the flops around them. Their clock pins are therefore taken off
the clock net for the build and then joined to the nearest leaf net of the
free-running tree, so each SRAM is clocked like the flops beside it. That
leaf's buffer then drives its flops and both pins of one SRAM over up to
15 um, which gave 82.3 ps of slew at TT against the 60 ps limit (runs 013).
The stage therefore gives each SRAM a leaf buffer of its own (``BUFx12``,
since its two clock pins load 50 fF) beside its clock pins, fed from the
parent net of that leaf, so that the SRAM is still clocked about as the
flops beside it. On placement parasitics at SS that took the worst slew
there from 116 ps to 49 ps (runs 019). The ECO of runs 017 could not add
these buffers on the routed slice. The stage also puts a ``BUFx2`` at the
two inputs that met logic directly, ``cfg_req`` and ``fmt_unload_valid``.

The tree builder drives its root and a chain of delay buffers straight
from the clock pin. In run 041 that net ran 115 um from the pin to the two
buffers, and the pin loaded the top's H-tree leaf with 15.6 fF, which the
slice's view can give only as a lumped load: through the view, the leaf's
delay read 4.2 ps more than with the slice's own wires, and the lane
outputs read 5.7 ps more setup slack than flat timing. The stage therefore
puts a ``BUFx12`` (``clock_pin_buffer``) in the row under the pin, which
drives that net, so that the pin loads the top with one buffer input and a
short wire.

The scan chains are stitched again on the built tree, so that neighbours
on a chain share a clock leaf where they can (see the specification,
section Scan). The chains were stitched by location before placement, so
5,605 of the 7,532 shift paths ran between two leaves, and 3,328 of the
4,110 hold buffers after the tree drove a scan input. With the new order
957 paths cross leaves and 173 of 978 hold buffers drive a scan input
(runs 028). The tree and the chains form a stage of their own, which ends
with its database, because repair in the session that had rewired the
chains crashed.

The port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree exists. Setup and hold are then
repaired with the SS and FF libraries loaded together, with a setup margin
of 10 ps. Functional hold is repaired with the scan enable held at 0 and a
margin of 15 ps, which covers the routed parasitics and the top's flat
timing. Shift hold is repaired with the scan enable held at 1 and no
margin over the clock's 8 ps hold uncertainty. Hold buffers, like every
other cell, come from the approved list. SLVT is not used in the tree.

Routing
-------

Signals and clocks route on M2 to M5, and M1 holds only the cell pins. The
global router keeps 45% of the M2 tracks, half of the M3 tracks and a tenth
of M4 and M5 for the detailed router. With a quarter of M2 and M3 kept, the
global route used M2 and M3 at 46% and 60% and M4 and M5 at 14%, and
detailed routing had not finished its first pass after 53 minutes (runs
008); with the present setting it used them at 52%, 70%, 22% and 32%
(runs 010).

Setup and hold are repaired once more on global-route parasitics. Detailed
routing starts only when the global route after that repair has no
overflow and timing is within 20 ps (setup) and 5 ps (hold), and the stage reports the overflow
beside the SRAM pins apart. ASAP7 has no antenna rules.

An ECO stage then times the routed slice on extracted parasitics at SS and
FF. Where a path fails, it repairs it, keeps every other cell in place and
routes the touched nets again. The clock tree builder puts the top nets of
its trees on a rule of default width and double spacing, and the router
reads such a net's stored wires back without the tapers to the default
rule that it drew at the pins. It then flagged double spacing at every pin
of those nets, 671 markers on M1 and M2 that its first passes on a routed
database never rip up (runs 021). While the ECO routes, nets that keep
their wires therefore have no rule, and they get it back afterwards. No
shape changes, since the rule only widens the spacing. The final stage fills the rows with plain
fillers, connects the supplies and writes the database, DEF, netlist,
parasitics and GDS. The GDS holds the kit's cells, and the SRAM cell stays
empty, since the kit has no layout for it.

Views
-----

The top reads the slice through these views, all in ``build/sce_slice/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - abstract
     - ``sce_slice.lef``
     - ``write_abstract_lef``, every used layer blocked
   * - timing models
     - ``sce_slice_SS.lib``, ``sce_slice_TT.lib``, ``sce_slice_FF.lib``
     - ``write_timing_model``, one corner in each session
   * - netlist
     - ``sce_slice.v``
     - final database
   * - parasitics
     - ``sce_slice.spef``
     - extraction of the final database
   * - layout
     - ``sce_slice.gds``
     - KLayout stream of the final DEF
   * - constraints
     - ``sce_slice_func.sdc``, ``sce_slice_shift.sdc``
     - ``constraints/``

Each timing model is written in a session with only its own corner loaded.
With several corners loaded, every model would take the slow clock-to-output
and hide hold misses at the top. The constraints are read with
``SCE_TIMING_MODEL`` and ``SCE_SCAN_FREE`` set, so the models have no input
driver in their arcs and keep the scan arcs.

Checks
------

A script holds the placed slice to these rules: starting utilization within
one point of 46%, SRAM columns, orientation and flush placement, the pin
keep-outs, pin sides and layers, ``core_clk`` at the centre, the channel
order of the south pins, supply pins and supply wiring on M5 or below, the
flow's routing layers, and eight balanced chains that cover every flop.
