Integration notes
=================

The engine is delivered as one hardened top, ``sce_top``, that contains eight
copies of the hardened slice ``sce_slice``. Chip integration places the top
between the pattern-memory controller (north) and the pin-timing formatter
(south). These notes give what the chip and the neighbours must provide.
Ports and registers are in :doc:`interface`, and the behaviour behind them in
:doc:`spec`. Every figure names the run that made it. Where two runs
disagree, we give the latest and say so.

Outline
-------

Both outlines have been fixed since RTL freeze. The slice core is sized for 46%
starting utilization (46.3% in run 028), and the top is a 4:1 strip whose
width follows from the slices. The derivations are in :doc:`floorplan` and
:doc:`top_floorplan`, section Outline of each.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area (um²)
   * - ``sce_slice``
     - 82.512 x 151.200
     - 80.784 x 149.040, margins 0.864 at the sides and 1.08 at top and
       bottom
     - 12,475.8
   * - ``sce_top``
     - 704.160 x 176.040 (4.000:1)
     - 702.432 x 175.500, margins 0.864 at the sides and 0.27 at top and
       bottom
     - 123,960

The figures are from the floorplans of run 028 (slice) and run 030 (top).
Neither outline has changed since run 012.

Slice row and channels
~~~~~~~~~~~~~~~~~~~~~~

- The eight slices stand in one row along the south edge, unmirrored
  (``R0``), at y = 4.32 um and x = 0.864 + 88.56 k um for ``u_slice_k``.
- Channels between slices are 6.048 um wide, against the specification's
  limit of 12 um. The band under the slices is 4.32 um high and holds the
  port buffers. The spine above them is 20.52 um high and holds the top
  logic and the clock tree.
- Slice origins lie on a grid of 0.432 um in x and 2.16 um in y, so the
  slice pins fall on the top's M5 tracks.
- The top's rows are cut 0.432 um beside and 0.54 um above and below each
  slice. That leaves rows 5.18 um wide in each channel, and the top places
  cells there, in the band and in the spine.
- The side margins of 0.864 um and the free row at the north and south
  edges keep every supply shape off the die edge.

Keep-outs
~~~~~~~~~

- In the slice, a soft placement blockage 6 um wide runs beside the pin edge
  of each SRAM column, and the north pins stay 1 um clear of both columns.
- Every M5 signal pin of the slice stands at least 0.1 um clear of the
  slice's M5 strap pairs. The slice's power grid stage stops on a pin that
  breaks this.
- Every M5 port of the top stands at least 0.15 um clear of the M7 strap
  pairs that reach its edge rows. The top's power grid stage checks this too.

Routing over the slices
~~~~~~~~~~~~~~~~~~~~~~~

The slice's abstract blocks M1 to M5 over its whole outline, so the top
routes over the slices on M6 and M7 only. M6 and M7 over the slices also
carry the top's supply straps for the slices. The top routes signals on M2
to M7, with the cell pins on M1, and M8 and M9 carry the supply mesh only.
The top thus uses every metal layer from M1 to M9 over its outline, and the
chip routes around it, not over it.

Pins
----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - edge
     - layer
     - ports, west to east or south to north
     - spacing
   * - north, over slice ``k``
     - M5
     - ``pat_credit[3k+2:3k]``, ``pat_data[64k+63:64k]``,
       ``pat_stream[2k+1:2k]``, ``pat_valid[k]``, each above the slice's
       ``lane_`` pin of the same bit
     - at least 0.096 um
   * - north, centre
     - M7
     - ``core_rst_n``, ``pat_engine_ready``, ``pat_source_ready``,
       ``run_busy``, ``run_halted``, ``run_start`` (x 349.264 to
       350.864 um), ``core_clk`` (x 352.080 um), ``fail_valid``,
       ``fail_ready``, ``fail_data[0]`` to ``fail_data[127]`` (x 353.168 to
       369.680 um)
     - 0.32 um west of the clock, 0.128 um east of it
   * - south, under slice ``k``
     - M5
     - ``test_si[8k+7:8k]``, ``test_so[8k+7:8k]``, then ``fmt_load[64k+c]``
       beside ``fmt_unload[64k+c]`` for ``c`` = 0 to 63, then
       ``fmt_unload_valid[k]``, ``fmt_shift[k]``, ``fmt_se[k]``,
       ``fmt_capture[4k+3:4k]``, each under its slice pin
     - at least 0.096 um, about 1.06 um per channel
   * - west, spine
     - M6
     - ``apb_clk``, ``apb_paddr``, ``apb_penable``, ``apb_pprot``,
       ``apb_prdata``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``,
       ``apb_pstrb``, ``apb_pwdata``, ``apb_pwrite``, ``apb_rst_n``,
       ``test_si[71:64]``, ``test_so[71:64]`` (y 156.176 to 170.128 um)
     - 0.128 um
   * - west, band
     - M6
     - ``test_se`` (y 2.256 um)
     -
   * - east
     -
     - none
     -

Bus bits run from the lowest index at the west or south end. M5 pins are
0.024 x 0.216 um, M6 pins 0.216 x 0.032 um and M7 pins 0.032 x 0.216 um.
The table is read from run 030's final database.

Each south port stands straight under the slice pin that it joins, and each
lane port straight above the slice's lane pin of the same bit, so its port
buffer sits on one vertical wire. Where that track falls under an M7 strap
pair, or within 0.15 um of one, the port moves to the nearest clear track
and keeps the order of the slice pins. This moved 232 of the 1,208 south
ports and 160 of the 560 lane ports in run 030, as in every floorplan since
run 015.

The centre ports are on M7 because they share the north edge above slices 3
and 4 with lane ports on M5.

Slice
~~~~~

Every signal pin of the slice is on M5, on the north or south edge. The
table is read from the abstract of run 028's slice.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east
     - x (um)
   * - north
     - ``lane_credit``, ``lane_data``, ``lane_stream``, ``lane_valid``
     - 10.524 to 24.684
   * - north
     - ``cfg_addr``, ``cfg_rdata``, ``cfg_req``, ``cfg_wdata``, ``cfg_we``
     - 24.876 to 40.092
   * - north
     - ``core_clk``, at the centre
     - 41.244
   * - north
     - ``ctl_advance``, ``ctl_busy``, ``ctl_flush``, ``ctl_halt_req``,
       ``ctl_idle``, ``ctl_link_up``, ``ctl_ready``, ``ctl_rst_n``,
       ``ctl_source_ready``, ``ctl_start``
     - 42.300 to 44.028
   * - north
     - ``rec_data``, ``rec_ready``, ``rec_valid``
     - 44.220 to 72.204
   * - south
     - ``test_se``, ``test_si[7:0]``, ``test_so[7:0]``
     - 1.068 to 9.612
   * - south
     - ``fmt_load[c]`` beside ``fmt_unload[c]`` for ``c`` = 0 to 63
     - 10.572 to 77.628
   * - south
     - ``fmt_unload_valid``, ``fmt_shift``, ``fmt_se``, ``fmt_capture[3:0]``
     - 78.060 to 81.420

Power
-----

The slice's supply pins are its M5 straps, 0.12 um wide in pairs every
4.32 um, 19 of each net over the whole core and the SRAMs. Its abstract
gives each strap three pin shapes, 57 for each net. The top joins them from
M6 straps across each slice (0.288 um every 10.8 um, and 0.544 um pairs
along the middle and both ends of the slice). It takes the supply up
through M7 to a mesh of M8 straps (2.0 um every 10.8 um) and M9 straps
(1.6 um every 10.8 um). The whole grid is in :doc:`top_floorplan`, section
Power grid.

The top's supply pins are its M9 straps. Run 030's database has 65 of each
net, running north to south over the full height (y 0.261 to 175.779 um),
with each VSS strap 3.2 um west of its VDD strap. The chip must connect
every M9 strap of both nets. The drop analysis takes each M9 pin shape as
an ideal source, so the chip's own drop up to the straps is not in the
figures below.

The specification's limit of 2% per rail is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - measured from
     - share
     - VDD
     - VSS
     - run
   * - slice
     - its M5 pins
     - 1.0%
     - 0.82% (5.72 mV)
     - 0.78% (5.46 mV)
     - 028
   * - top
     - its M9 pins
     - 1.0%
     - 0.70% (worst rail)
     - 0.70% or less
     - 032
   * - both
     -
     - 2.0%
     - 1.52%
     - 1.48% or less
     -

Run 025 read 0.84% on the slice's VDD, and runs 028 and 032 0.82%. The
top's sign-off of run 032 gives 0.70% (4.88 mV) for its worst rail and no
figure for the other. Runs 018, 022 and 027 read 0.70% on VDD and 0.48% on
VSS, each time on an earlier slice drawing that slice's own power. The slice's worst drop
lies at the SRAM clock buffers beside the west column (run 028), and nearly
all of the top's drop is the slices' own current (run 016).

The workload bench gives 52.05 mW per slice and 425.3 mW for the top with
its eight slices (run 032). The drop analysis draws every SRAM at
its full-load 3 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``core_clk``
     - north centre, M7
     - 1,000 ps
     - 10,000 ps
     - 30 ps and 8 ps
   * - ``apb_clk``
     - west edge, M6
     - 10,000 ps, asynchronous to ``core_clk``
     - 10,000 ps
     - 30 ps and 8 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. Cell and net
delays are derated by 5% early and late. The SRAM has a typical view only,
so its cell delays get 10% instead. The constraints drive every input from
a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF. The chip's
drivers must be at least that strong and its loads at most that large, or
the budgets no longer hold. ``test_se`` is held by case analysis in each
mode (0 in ``func``, 1 in ``shift``) and has no budget, so the chip must
hold it steady within a mode.

Insertion delay
~~~~~~~~~~~~~~~

``core_clk`` runs from its pin through an H-tree of three levels in the
spine to the eight slice clock pins. The top's own registers are balanced
to the slices' registers, which are clocked at the arrival on the slice pin
plus the slice's insertion delay from its SS view. Arrivals below are late
arrivals with the 5% derate, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
     - run
   * - slice clock pins, from the ``core_clk`` pin
     - 228.6 (slice 0) to 250.9 (slice 4)
     -
     - 036
   * - slice insertion, ``max_clock_tree_path`` of its view
     - 306.0
     - 197.4
     - 028
   * - slice insertion, ``min_clock_tree_path`` of its view
     - 244.2
     - 152.1
     - 028
   * - slice insertion, mean over its registers (new views)
     - 296.3
     - 185.1
     - 034
   * - reference register that the port budgets count from (midway between early and late)
     - 502.0
     - 323.8
     - 036

The slice's view gives 234.3 ps at TT for the latest register and 226.0 ps
for the mean. Runs 032 and 033 balanced the top's registers to the latest
slice register (306.0 ps at SS). The flow now balances them to the mean
(296.3 ps), with the delay buffers in SLVT so that the balance holds at FF
(:doc:`top_floorplan`, section Clock tree), first in a clean run in run
036. Run 032 had the slice pins over 222.7 to 231.8 ps at SS,
and run 030 over 236.7 to 280.1 ps, before the H-tree was held to M6 and
M7 (run 031).

Every port budget counts from the register nearest the mean arrival at the
top's registers, which the constraints pick once the parasitics are read.
The chip should therefore clock its registers that talk to the engine at
about the same time, about 502 ps after the ``core_clk`` pin at SS and
324 ps at FF (run 036, midway between early and late arrival). Flat timing
counts from the mean over the slices' registers too, which lies 7 ps
earlier at SS in ``func`` and 17 ps earlier in ``shift`` (run 035).

Port budgets
~~~~~~~~~~~~

The budgets come from the interface specification, and the top's
constraints hold them by mode. The minimum delay is 0 on every port. The
split of each ``core_clk`` period between the top and the slice is in
:doc:`constraints`, section Slice budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` in / out (ps)
     - ``shift`` in / out (ps)
   * - ``pat_``, ``fail_``, ``run_``
     - ``core_clk``
     - 350 / 350
     - 4,000 / 4,000
   * - ``fmt_unload``, ``fmt_unload_valid``
     - ``core_clk``
     - 450 /
     - 4,000 /
   * - ``fmt_load``, ``fmt_shift``, ``fmt_se``, ``fmt_capture``
     - ``core_clk``
     - / 400
     - / 4,000
   * - ``apb_`` (APB4)
     - ``apb_clk``
     - 4,000 / 4,000
     - 4,000 / 4,000
   * - ``test_si``, ``test_so``, chains 0 to 70
     - ``core_clk``
     - 400 / 400
     - 4,000 / 4,000
   * - ``test_si``, ``test_so``, chain 71
     - ``apb_clk``
     - 4,000 / 4,000
     - 4,000 / 4,000
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - at most 1,000 to the first synchronizer stage, no hold check
     - the same

The only paths between the two clocks are the APB handshake and the reset
synchronizers. Each is bounded to 1,000 ps without clock latency and has
no hold check (:doc:`constraints`, section Crossings and resets).

Resets and start-up
-------------------

Both resets are active low and asynchronous at their pins. Each goes
through a two-flop synchronizer in the top and is then used as a
synchronous reset. The chip must hold each low for at least four clocks of
its own domain while that clock runs. Either reset may be asserted alone,
and their order is free. The four-state simulation passes in both orders of
release, on the RTL only (run 027).

- While ``core_rst_n`` is low, ``pat_engine_ready``, ``pat_credit``,
  ``fail_valid``, ``run_busy``, ``run_halted`` and every ``fmt_`` output are
  low from the twelfth clock of the reset on at the latest. APB accesses
  that meet the core in reset end with ``apb_pslverr``, read zero and
  change nothing.
- While ``apb_rst_n`` is low, ``apb_pready`` is low and the engine keeps
  running.
- A start in the four clocks after the synchronized core reset ends is
  ignored and sets ``start_ignored``.

A start-up that meets these rules:

#. Run both clocks and hold both resets low for at least four clocks of
   each domain.
#. Release the resets in either order.
#. The controller raises ``pat_source_ready`` once it can take credits.
   The engine raises ``pat_engine_ready`` when all eight links are up, and
   the first credit pulse comes one clock later.
#. Configure the slices over APB.
#. Start with ``run_start`` or the ``START`` command once
   ``pat_engine_ready`` is high and ``STATUS`` bit 2 (all slices idle) is
   set.

After a halt the strip needs a ``FLUSH`` before the next start. What each
reset does on its own is given in section Resets of :doc:`spec`.

Neighbours
----------

Pattern-memory controller
~~~~~~~~~~~~~~~~~~~~~~~~~

- It holds ``pat_source_ready`` low in its own reset and until it can take
  credits. A fall of ``pat_source_ready`` flushes the strip and ends any run.
- It holds no credits at start and drops every credit in the clock after it
  samples ``pat_engine_ready`` low. The engine keeps ``pat_engine_ready``
  low for at least 16 clocks each time it falls.
- Each slice grants 128 credits to each of its three streams when its link
  comes up, one pulse a clock on each stream, and then one for each word
  that it reads out of that stream's FIFO.
- The controller sends a word on a lane only against a credit for that lane
  and stream, at most one word a clock per lane. Lane ``k`` is
  ``pat_valid[k]``, ``pat_stream[2k+1:2k]`` and ``pat_data[64k+63:64k]``,
  and its ports stand over slice ``k``.
- To keep every slice shifting, the compressed data of each slice must
  average at most one word per clock over its three streams.

Pin-timing formatter
~~~~~~~~~~~~~~~~~~~~

- It returns one unload word for each clock of ``fmt_shift`` of a slice, in
  order, 1 to 8 clocks later, with ``fmt_unload_valid`` of that slice.
- It captures with ``fmt_capture`` while ``fmt_se`` is low.
- All eight slices show the same ``fmt_shift``, ``fmt_se`` and
  ``fmt_capture`` in every clock. ``fmt_load`` keeps its value in clocks
  without a shift.
- The ports of slice ``k`` stand under slice ``k`` in channel order, so a
  formatter cut into eight parts along the strip meets them straight.

Fail egress
~~~~~~~~~~~

``fail_valid`` and ``fail_ready`` follow the usual valid and ready rule, and
``fail_data`` holds one 128-bit record (section Fail records of
:doc:`spec`). Records of one slice come out in order, and the order between
slices is free. A sink that holds ``fail_ready`` low long enough stalls the
strip, since the fail buffers must keep room for every compare in flight.

APB
~~~

The APB4 slave works on ``apb_clk`` with wait states. An access completes
within 8 ``apb_clk`` clocks plus 18 ``core_clk`` clocks while both clocks
run. Either clock may stop between or during accesses, and an access then
completes once both run. The address map is in :doc:`interface`.

Scan
----

The design has full scan with one chain set per clock domain. ``test_se``
is 1 in shift, where both clocks run at 100 MHz. Every stage of a chain
inverts, since each scan flop drives its ``QN``. The order of the flops on a chain follows the
clock tree and is given by the final netlist. The chain lengths below are
those of the flow's chain tables, written by the stage that stitches the
chains again on the clock tree (run 032 at both levels).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - pins
   * - 0 to 63, chain ``8k+j`` is chain ``j`` of slice ``k``
     - ``core_clk``
     - 941 for even ``j``, 942 for odd ``j``
     - south edge under slice ``k``, M5
   * - 64 to 70
     - ``core_clk``
     - 402, and 403 for chains 67 and 70
     - west edge, spine, M6
   * - 71
     - ``apb_clk``
     - 87
     - west edge, spine, M6

A slice holds 7,532 scan flops and the top 2,903 (2,816 on ``core_clk`` and
87 on ``apb_clk``). Chains 0 to 63 pass the top only through its port
buffers. ``test_se`` enters on the west edge in the band and reaches the
eight slices through a buffer tree. The scan shift simulation traced chain 0
at 941 flops and chain 71 at 87, each with an inversion parity of 1
(run 028).

Views
-----

Each level writes its hand-off views from its final database.

.. list-table::
   :header-rows: 1

   * - view
     - ``sce_slice`` (``make slice-views``, ``build/sce_slice/views``)
     - ``sce_top`` (``make top-views``, ``build/sce_top/views``)
   * - abstract
     - LEF with M1 to M5 blocked over the outline
     - LEF
   * - timing model
     - Liberty at SS, TT and FF
     - Liberty at SS and FF, each on the slice's view of its corner
   * - netlist and parasitics
     - Verilog, SPEF
     - Verilog, SPEF
   * - layout
     - GDS
     - GDS with the slice merged
   * - constraints
     - ``func`` and ``shift`` SDC
     - ``func`` and ``shift`` SDC

Each timing model is written in a session with only its own corner loaded,
so that the fast view does not carry the slow clock-to-output. The slice's
model is written without a driving cell on its inputs and keeps its scan
arcs. A user of the slice's view must therefore give its inputs a driver.

The slice's Liberty is written by ``write_timing_model`` and then corrected
in the same session, because that command times the arcs without the
derates and with ideal edges at the pins.

- Every setup and hold constraint is measured again with the slice's own
  derates (5% on cells and wires, 10% on the SRAM), since the top does not
  derate a timing check. Each is a table over the data pin's slew at 10,
  60, 160 and 320 ps.
- Every timed input carries ``max_transition`` 320 ps, which the top's
  repair holds. In the trial of run 034 it buffered ``test_se`` to each
  slice, which had reached 6.7 ns at slice 7.
- The clock pin is timed at 10 ps (SS), 8 ps (TT) and 6 ps (FF), about
  what the H-tree's leaves give it since the slice drives its tree from a
  buffer under the pin (10.4 ps at SS and 6 ps at FF in run 043). The views
  of releases 1.0 and 1.1 took 28, 21 and 16 ps, the slews of the earlier
  pin load.
- Every output carries ``capacitance``, the slice's own wire and loads
  behind the pin (0 to 16.2 fF), and ``max_capacitance``, that capacitance
  plus 10 fF, the slice's output budget for the top's wire and loads. A
  Liberty arc sees the wire beyond the pin as a lumped load, which reads a
  weak driver on a long wire too fast: run 041's top loaded 553 slice
  outputs with more than 10 fF (up to 35 fF), and on a 26.6 fF
  ``cfg_rdata`` wire of slice 0 the view read 14.3 ps more setup slack than
  flat timing. With the limit, the top's repair buffers such a net near the
  pin. A limit of 10 fF in all, the pin's own capacitance included, could
  not be met on outputs whose own capacitance is near or over it, and run
  045's top ended with 69 pins over it on extracted wires. With the pin's
  own capacitance added, run 048's top had 3 before its ECO stage.
- Each clock-to-output table is moved so that its value at 10 fF is the
  slice's own arrival with 10 fF of output load. The table's index is the
  total load, so for an output with capacitance of its own this reads the
  output later than the slice's own timing does at that load. Flat timing
  reads it later still, since it sees the resistance of the slice's wire
  in front of the top's. Moved at the total load, the model read the
  ``cfg``, ``ctl`` and ``lane`` outputs up to 36.1 ps more optimistic than
  flat timing (run 047). Moved at 10 fF on a top that holds the limit, it
  agreed within 3.3 ps on every group (run 048).
- Clock-to-output arcs stay nominal, because the top derates delay arcs
  itself. They are moved to the latest path in the SS and TT views, which
  serve setup, and to the earliest path in the FF view, which serves hold.
  One table per arc cannot serve both, so SS hold and FF setup through the
  slice outputs read more slack than flat timing (section Slice timing
  model against flat timing).
- The library comment gives the mean clock arrival at the slice's
  registers (296.3 ps at SS, 226.0 ps at TT, 185.1 ps at FF for the slice
  of runs 028 and 032). The top balances its own registers to it.

``make handoff`` collects the views of both levels, netlists with supply
pins written from the final databases, the SDC of each mode, the cell list
and the cell reports into ``build/handoff`` with a manifest of file, level,
run, commit, size and hash. The kit has one set of extraction rules, so
each level has one SPEF, read at every corner. The Liberty models list the
supply pins as plain inputs, and the SRAM's Liberty has none. The hand-off
of run 036, the signed-off build, has 25 files (458 MB); its manifest's
summary is in the run 036 record.

Estimates
---------

- The SRAM (``fakeregfile_128x64``) has a typical timing view only. The
  constraints derate it by 10%, and the sign-off marks every path that
  touches it as an estimate (run 028). Slack at the top also rests on the
  slice's timing views, so it is an estimate as well. Flat timing of both
  netlists with each level's SPEF is the project's own check of it.
- The kit has no layout for the SRAM, so its cell is empty in both GDS
  files, and DRC and LVS take it as its LEF pins.
- The DRC deck checks a sample of windows, 36 of 144 in the slice and 256
  of the 1,278 in the top (run 032). Markers in the rules that stock
  blocks break too are not judged (11 rules in the slice, 16 in the top).
- LVS traces metal and vias to the cell pins and extracts no devices,
  because the kit has no LVS deck. The kit has no antenna rules.
- The grid trials of run 016 were estimates without the top's own cells,
  and the sign-off confirmed them on the routes of runs 018 and 032.
- Timing on placement or global-route parasitics is an estimate.

Slice timing model against flat timing
--------------------------------------

The top is implemented and signed off with each slice as a black box
described by the slice's Liberty model. ``scripts/model_check.sh`` times
the routed top twice in each mode and corner: once with the model, and once
flat with both final netlists and both SPEF files. For every group of
slice ports it compares the worst slack of the paths that cross the port.
The figures are from the final netlists and SPEF of run 032 (the worst
slice of each group). A positive difference means the model reads more slack than
flat timing, so it could hide a violation.

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - check
     - model (ps)
     - flat (ps)
     - difference (ps)
   * - SS
     - ``ctl_`` inputs
     - setup
     - 130.4
     - 44.4
     - +86.0
   * - SS
     - ``cfg_`` inputs
     - setup
     - 246.5
     - 177.1
     - +69.4
   * - SS
     - ``rec_ready``
     - setup
     - 173.6
     - 107.2
     - +66.4
   * - SS
     - ``lane_`` inputs
     - setup
     - 519.2
     - 481.7
     - +37.5
   * - SS
     - ``fmt_unload_valid``
     - setup
     - 15.6
     - 16.2
     - -0.6
   * - SS
     - ``test_si``
     - hold
     - 116.7
     - 75.3
     - +41.4
   * - SS
     - ``fmt_load``
     - setup
     - 338.9
     - 316.7
     - +21.6
   * - FF
     - ``ctl_`` inputs
     - setup
     - 489.6
     - 436.8
     - +52.8
   * - FF
     - ``lane_`` inputs
     - hold
     - 56.5
     - 44.8
     - +11.7
   * - FF
     - ``rec_ready``
     - hold
     - 75.0
     - 63.5
     - +11.5
   * - FF
     - ``fmt_load`` outputs
     - hold
     - 71.9
     - 55.6
     - +16.3
   * - FF
     - ``fmt_unload_valid``
     - hold
     - 22.3
     - 17.5
     - +4.8

Shift mode gives the same figures on the ``lane_``, ``cfg_``, ``ctl_`` and
``rec_`` ports. There the model is pessimistic on ``fmt_unload_valid`` hold
(by 121.8 ps at FF), because the view is written with the scan enable free
and keeps the functional arcs. No port that passes on the model fails flat,
and flat timing passes in both modes and corners (run 032, setup +16.2 ps
at SS and hold +10.4 ps at FF).

The model of run 032 (and of run 033, which has the same slice and views)
errs on the optimistic side for three reasons.

- ``write_timing_model`` leaves the derates out, so the slice's own 5% (10%
  on the SRAM) is missing from every setup and hold constraint, and the
  top does not derate a check.
- The model is written with ideal edges at the pins, while the top drives
  some slice inputs slowly. 321 of the 1,528 slice input pins see more than
  100 ps at SS, ``ctl_rst_n`` up to 458 ps. The ``ctl_`` and ``cfg_`` setup
  differences come mostly from this.
- The port budgets count from the mean arrival at the registers, and the
  model hides the slices' registers from that mean. The top's registers
  were balanced to the slices' latest register, not their mean, and ended
  about 19 ps after the slices' mean at SS. On the formatter and scan ports
  this shifts the comparison by as much.

The view stage and the top's tree now deal with each of these (commits
de99e00 and bcce1e4, section Views above and :doc:`top_floorplan`, section
Clock tree). The new views of the same routed slice, timed in run 032's
routed top, give the figures below (run 034). That top's registers still
sit after the slices' mean, so the formatter and scan ports keep the
reference shift, and its slice inputs keep their slow edges.

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - check
     - model (ps)
     - flat (ps)
     - difference (ps)
   * - SS
     - ``ctl_`` inputs
     - setup
     - 43.4
     - 44.4
     - -1.0
   * - SS
     - ``cfg_`` inputs
     - setup
     - 176.1
     - 177.1
     - -1.0
   * - SS
     - ``rec_ready``
     - setup
     - 106.4
     - 107.2
     - -0.8
   * - SS
     - ``lane_`` inputs
     - setup
     - 482.3
     - 481.7
     - +0.6
   * - FF
     - ``cfg_`` inputs
     - hold
     - 55.5
     - 54.6
     - +0.9
   * - FF
     - ``lane_`` inputs
     - hold
     - 46.6
     - 44.8
     - +1.8
   * - SS
     - ``fmt_load`` outputs
     - setup
     - 330.6
     - 317.3
     - +13.3
   * - FF
     - ``fmt_load`` outputs
     - hold
     - 64.0
     - 55.6
     - +8.4
   * - SS
     - ``rec_`` outputs
     - hold
     - 104.8
     - 88.4
     - +16.4
   * - FF
     - ``cfg_`` outputs
     - setup
     - 579.7
     - 548.4
     - +31.3

The ports that meet the top's registers now agree within 2 ps at SS setup
and FF hold, the checks that each view serves. The formatter and scan
outputs keep the reference shift of that top. The last two rows are the
checks that one table per arc cannot serve: the SS view carries the latest
clock-to-output path and the FF view the earliest, so SS hold and FF setup
through the slice's outputs read more slack than flat timing. Flat timing
passes both by a wide margin (+84.5 ps SS hold at the ``rec_`` outputs,
+558.6 ps FF setup at the ``cfg_`` outputs, run 033).

Run 036, the clean ``make signoff`` of commit 0a12e08, is the first to
build the top on the new views. Its model check compares each row on the
slack with the port budget counted from the clock source: the model session
has only the top's registers, so ``at_mean_arrival`` picks a reference
register there that lies 7 ps (``func``) and 17 ps (``shift``) after flat
timing's at SS, where the slices' non-scan registers are not clocked in
``shift`` (run 035). Taking the reference's arrival out of both sessions
leaves the model's own error. The largest differences of run 036, worst
slice of each group:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ports
     - check
     - model (ps)
     - flat (ps)
     - difference (ps)
     - raw slacks, model / flat (ps)
   * - ``func``, SS
     - ``fmt_unload_valid``
     - setup
     - 539.6
     - 535.3
     - +4.3
     - 4.4 / 4.1
   * - ``func``, SS
     - ``fmt_unload``
     - setup
     - 720.2
     - 715.9
     - +4.3
     - 185.0 / 184.7
   * - ``func``, SS
     - ``test_si``
     - setup
     - 767.1
     - 762.9
     - +4.2
     - 231.9 / 231.7
   * - ``func``, SS
     - ``ctl_`` outputs
     - setup
     - 52.2
     - 49.8
     - +2.4
     - 52.2 / 49.8
   * - ``func``, FF
     - ``fmt_load`` outputs
     - hold
     - 354.9
     - 353.3
     - +1.6
     - 51.9 / 50.0
   * - ``func``, SS
     - ``fmt_load`` outputs
     - hold
     - 594.0
     - 572.3
     - +21.7
     - 125.3 / 113.5
   * - ``func``, SS
     - ``rec_`` outputs
     - hold
     - 115.2
     - 98.7
     - +16.5
     - 115.2 / 98.7
   * - ``func``, FF
     - ``ctl_`` outputs
     - setup
     - 471.9
     - 458.8
     - +13.1
     - 471.9 / 458.8

At SS setup and FF hold, the checks that each view serves, every group of
every slice agrees within 4.4 ps, and ``scripts/model_check.sh`` passes
(tolerance 5 ps). The model errs on the optimistic side there by up to
4.3 ps on the inputs, which is the slice's input wire and port buffer
timed with and without its own parasitics. The last three rows are the
checks that one table per arc cannot serve (SS hold and FF setup through
the slice's outputs), optimistic by up to 21.7 ps; flat timing passes them
by +98.7 ps and +458.8 ps. The model is pessimistic on ``fmt_unload_valid``
hold in ``shift`` (by 134.8 ps at FF), since the view keeps the functional
arcs, and the flat session finds no path through ``fmt_unload`` in
``shift`` at all, where the model has one. No row that fails flat passes on
the model. On the raw slacks, as the top's sign-off reads them, the
formatter and scan ports keep the reference difference: ``fmt_load``
output setup in ``shift`` reads 12 ps over flat on run 035's trial top.
Flat timing, which counts every budget from the mean of all registers, is
part of ``make signoff`` and covers it (run 036: setup +4.1 ps at SS, hold
+10.4 ps and +7.9 ps at FF in ``func`` and ``shift``).

``scripts/model_check.sh`` fails when the model reads more than 5 ps over
flat timing at SS setup or FF hold on any group, or when a row fails flat
and passes on the model. Run on run 036's top with run 032's views, it
fails (section figures in the run 036 record).

Changes since release 1.0
-------------------------

The current sources hold change 1.1 and three RTL mends, and both levels
are laid out from them, from synthesis on. The outlines, the slice's pins
and pin order, the top's ports and the address map are those of 1.0. For
integration:

- The slice has the compare disable registers ``DISABLE_LO`` and
  ``DISABLE_HI`` (:doc:`interface`), absent from release 1.0.
- A write over APB reaches all eight slices in the same clock, so the
  compare disable's first affected unload word is the same clock in every
  slice.
- Writes of ``STEP``, ``LOOP`` and ``PASSES`` are ignored while a run steps
  through the table, and a run takes ``CTRL.signature`` at its start.
  Software writes the table and the mode before the start, with
  ``run_busy`` and ``run_halted`` low.
- An access cut by an APB reset is performed at most once.
- Every figure of the layout in these notes that names run 036 is that of
  release 1.0. The figures of the current layout are in the record of
  run 050. The record of run 041 gives the chain lengths of the flow
  tables of that earlier layout.

Change 1.1 was first made as a functional ECO on the 1.0 layout (run 039,
SIGNOFF PASS at both levels, release not made). Its stages, patch and
configurations stay in ``eco/`` and run at commit 68c3608.

Open items
----------

Release 1.0 (run 036) is the last release made, and its figures are in
:doc:`release`. Run 050 is the ``make signoff`` of the current flow from an
empty build; its record gives every figure.

- The slice gives SIGNOFF PASS (setup +25.7 ps, hold +6.3 ps at FF).
- The top gives SIGNOFF PASS (setup +13.3 ps, hold +8.0 ps at FF) on the
  layout of its ECO stage run again: in two earlier tries its electrical
  check failed on slice outputs over their load limit, and the ECO stage
  now buffers every slice output near its budget at the pin.
- The model check fails on one row: the ``lane`` outputs of slice 3 read
  7.3 ps more setup slack on the model than flat timing at SS, against a
  tolerance of 5 ps; every other group agrees within 3.1 ps (run 050).
  The output is ``lane_credit[0]``, an INVx2 inside the slice behind 8.1 fF
  of the slice's own wire, where flat timing sees 12.1 ps of wire up to the
  top's gate. A buffer at each slice output pin inside the slice would
  shorten such wires; that needs a new slice layout.
- The routed H-tree: the clock tree stage routes the H-tree's nets alone
  in the trunk corridor, but the routing stage's router still reroutes
  parts of them (run 049: 34.8 um of M4 on the root's net). The slice clock
  pins spread 12.3 ps at SS at run 050's final stage.
  The tap balance is made on placement parasitics and has no trim on the
  routed top.
- The top's port budgets in its sign-off count from a reference among the
  top's registers only. In run 050's model check it lay 0.9 ps (``func``,
  SS) and 6.3 ps (``shift``, FF) after flat timing's. Flat timing in
  ``make signoff`` covers those ports.
- One table per arc and corner leaves the views optimistic at SS hold and
  FF setup through the slice's outputs (section Slice timing model against
  flat timing).
- Hold at FF is under 10 ps at both levels and across the boundary: +6.3 ps
  in the slice's sign-off, +8.0 ps in the top's sign-off, +3.5 ps in flat
  timing in ``shift`` (run 050).
- ``make signoff`` ran the top's sign-off beside flat timing and the model
  check, and the machine ran out of memory (run 050). The two checks now
  wait for the top's sign-off; no whole ``make signoff`` has run that way.
- The ECO stage's fallback after DRT-1231 (every signal net routed again
  from its guides) ran to its end on run 041's slice, which it left with
  56 violations, and on run 043's top, with 44. A layout whose ECO stage
  takes that path is not usable, and its sign-off shows it.
- The four-state simulation covers the RTL, not a netlist.
- The routing stage's gate and two of the re-stitching stage's checks have
  not been seen to fail (:doc:`checks`).
- Four mutants survive, two in each draw, that change nothing the
  specification states (:doc:`checks`, section Surviving mutants).
