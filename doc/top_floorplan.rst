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
     - 95.472 x 177.120
   * - south band
     - 4.320
   * - channel ``c``
     - 6.048
   * - side margin ``m``
     - 0.864
   * - die ``W`` x ``H``
     - 807.840 x 201.960 (ratio 4.000)
   * - spine
     - 20.520
   * - core
     - 0.864 to 806.976 in x, 0.27 to 201.69 in y

The slices are ``R0`` at ``y`` = 4.32 um and ``x`` = 0.864 + 101.52 ``k`` um
for ``u_slice_k``, ordered by the index in the instance name. Slice 7 then
ends at 806.976 um, on the east edge of the core.

Rows are cut 0.432 um beside and 0.54 um above and below each slice, so the
top has rows in the band, in the channels (5.18 um wide) and in the spine.
Every row gets ``TAPCELL_ASAP7_75t_R`` every 25 um and at both ends.

Pins
----

Every south pin stands exactly under the slice pin that it joins, found
through its net, so the port buffer sits on one vertical wire in the band.
The lane pins stand exactly above the slice's lane pins of the same bit.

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
     - ``core_clk`` at the centre (403.92 um), ``core_rst_n``,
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
     - straps, 0.288 um, pitch 10.8 um
     - over each slice (macro grid)
   * - M7
     - straps, 0.288 um, pitch 10.152 um (a tenth of the slice pitch)
     - whole core
   * - M8
     - straps, 1.6 um, pitch 21.6 um
     - whole core
   * - M9
     - straps, 1.6 um, pitch 43.2 um, the supply pins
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

We have not yet analysed the static drop. The timing view of the slice
carries no power, so an analysis needs the slice's power from its own run.
M8 and M9 also need ``set_layer_rc`` for the analysis.

Slice views
-----------

The slice's LEF and its SS Liberty come from the placed slice. They stand
in until the routed slice exists, and every top figure below rests on them.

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
  view. The routed slice's views will carry the real insertion delay.

Placement
---------

The top's cells are placed with the slices fixed, in the slice's order of
steps: a buffer on every port, timing-driven global placement at a density
of 0.60, electrical repair, every SLVT cell moved to its LVT twin, timing
repair, and detailed placement. The scan enable is freed during repair so
that it gets a buffer tree to the eight slices.

Setup at SS with ideal clocks, the constraints' 5% derates and 30 ps of
uncertainty, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - WNS, TNS (``core_clk``)
     - +152.9 ps, 0
   * - cells (taps excluded)
     - 16,216, of which 1,209 in the band and 147 in the channels
   * - SLVT
     - 0%
   * - spine utilization (cells and taps over spine rows)
     - 12.3% (1,958 of 15,908 um2)

The worst paths of the main groups:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - stages after the start
   * - ``fail_ready`` (350 ps budget) to the skid buffer of the centre
       merge node
     - 152.9
     - port buffer, NOR2 (fanout 27), NAND2 (21), BUFx5 (66), OA21
   * - ``ctl_halt_req`` of slice 7 (182 ps inside the slice) to the centre
       advance register
     - 247.6
     - three BUFx3 over 340 um, OR4, OR4, INV, AND5
   * - ``rec_valid`` of slice 0 (286 ps inside the slice) to the skid
       buffer of its pair merge node
     - 269.0
     - BUFx3, AO22, NAND2 (19), BUFx2 (27), OA21
   * - centre advance register to ``ctl_advance`` of slice 7, 340 um
     - 293.8
     - INVx4, BUFx24, BUFx5, BUFx5, BUFx3
   * - ``cfg_rdata`` of slice 2 (416 ps inside the slice) to the read
       register of the configuration bus
     - 395.5
     - BUFx2, OR4

The early run of the sign-off command on the placed top passed its tap,
constraint and exception checks. It found no slice Liberty at the path that
the sign-off configuration names, so it did not judge the paths into the
slices.

The spine is nearly empty because the outline follows the slices. The top
logic lies in clusters above the lane pins, the merge nodes and the centre.

Not done
--------

- Static drop of the top grid.
- Hold, the shift mode, and the fast corner at the top.
- Scan insertion in the top, clock tree and routing.
