Own checks
==========

The sign-off command judges the design. These are the project's own checks
for what it does not measure, and the bad input on which each was seen to
fail once. Each check fails on a missing file, a crash or a time-out.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - what it holds
     - seen to fail on
   * - ``scripts/offlist_report.tcl``
     - no instance off the approved cell list in a netlist
     - a slice netlist with one ``AO21x1`` changed to ``AOI211xp5`` (1 off
       the list); an empty netlist
   * - ``scripts/vt_mix.tcl``
     - SLVT at most 25% of the cells of a level
     - the synthesized slice netlist, before the flow moves SLVT cells to
       their LVT twins (43.7%)
   * - ``scripts/check_floorplan.tcl``
     - utilization, SRAM columns and orientation, keep-outs, pin sides and
       layers, clock pin, channel order, supply pins on M5, routing layers,
       scan flops, scan enable and chains
     - a database without the synthesized area; the load FIFO turned to R0
       with ``core_clk`` moved; one flop's SE and SI disconnected (chain 6
       stops at 483 of 954); a layer file of M2 to M7; and, in a CI trial
       of this pass, M4 supply pins made by straps that reached the die
       edge
   * - pin clearance in each level's pdn stage
     - every M5 signal pin of the slice 0.1 um clear of its M5 straps, every
       M5 port of the top 0.15 um clear of the M7 strap pairs that reach
       its edge rows (the slice grid's pairs over the slices end there)
     - a slice floorplan whose pins ignore the straps (``cfg_rdata[24]``
       beside the strap at 31.836 um), a top floorplan whose ports ignore
       them (``fmt_load[102]`` under the strap at 139.92 um), and run 015's
       floorplan under the wider pairs of run 018 (``fmt_load[102]`` beside
       the strap at 140.592 um)
   * - ``scripts/scan_shift.sh``
     - a pattern shifts through every chain of a level's database, with the
       traced length and inversion
     - a flop's SI moved onto its own D net (the trace stops); a flop's SE
       tied low (264 mismatches on chain 3)
   * - ``scripts/four_state.sh``
     - no control output of the top is unknown after either reset order, in
       four-state simulation
     - an RTL copy without the reset of ``run_halted`` (unknown at the first
       clock after release)
   * - ``scripts/flat_timing.sh``
     - both levels timed flat with each level's SPEF, both modes and
       corners, no negative slack
     - a missing netlist or SPEF; an unreadable Liberty list; an unlinked
       slice; a SPEF with 50 nets removed; a time-out; combinational loops
       through two port-named nets of the slice netlist; negative slack in
       an estimate
   * - ``scripts/model_check.sh``
     - the slice's timing model, in the routed top, reads at most 5 ps more
       slack than flat timing at SS setup and FF hold on every group of
       slice ports, with the port budgets counted from the clock source so
       that the two sessions' reference registers drop out, and passes no
       path that fails flat on the raw slacks
     - run 032's slice views, written before the constraints carried the
       derates and the pin slew: on run 032's top, ``ctl_`` inputs 86.0 ps
       over flat at SS setup, 33 rows over the tolerance (before the budget
       column); on run 036's top, ``rec_`` inputs 72.2 ps over, 34 rows
   * - ``model/test_model.py``
     - hand-worked examples of the specification against the model
     - an expected record with the wrong halt bit
   * - the bench's case checks
     - every output of the top against the model's cases
     - seven damaged copies of the starve case (load data, record test
       cycle, fail vector, capture mask, MISR, record count, step count)
   * - the bench's disable checks
     - the disable against the model in both modes, during a run and
       across each reset (section Bench runs)
     - RTL copies with the disable left out of the fail vector (``halt``,
       ``reset_core``, ``reset_apb`` and ``maps`` fail), with its polarity
       inverted in the fail vector (10 of the 12 runs fail) and left out of
       the MISR's word (``signature`` fails)
   * - the bench's error-bit checks
     - an orphan unload word sets ``err_orphan`` in its own slice and in no
       other, and ``clear_errors`` clears only the slices it is written to
       (section Bench runs)
     - an RTL copy whose slice 5 never sets ``err_orphan`` (``slice 5
       STATUS after an orphan in slice 5: read 6004 gave 00000009, expected
       00000019``)
   * - the bench's checks of writes that meet a run
     - commands cut by an APB reset act once, ``CTRL`` acts from the next
       start, a write reaches every slice in one clock, and table writes
       are taken or ignored as the interface states (section Bench runs)
     - the RTL before the mends of the responder, the configuration bus and
       the signature bit, and an RTL copy whose slices take table writes
       during a run
   * - top scan stage
     - every top flop on exactly one chain
     - chain 71 left unstitched

The layout change of release 1.1, at commit 68c3608, has three checks of
its own, which the build does not run now:

- ``eco/chain_growth.sh`` holds the changed slice's chains to the 1.0
  slice's, with the longest at most 8 flops longer.
- The change stage's wire check requires wires after detailed routing on
  every new net and every 1.0 net that the stage routes again.
- ``eco/picture.py`` marks every cell that the change stage lists as new.

Weaknesses that stand:

- The route stage's gate (no overflow, setup above -20 ps, hold above -5 ps
  before detailed routing) has not been seen to fail.
- The scan shift simulation passes on the chains stitched again on the
  clock tree, on the slice's clock tree database (eight chains, 132 s) and
  on the top's clock tree database built on stand-in slice views (all 72
  chains, 361 s), run 028. It has not yet run on the routed databases with
  that order.
- Of the re-stitching stage's own checks, the one that a synchronizer's
  two stages share a clock has been seen to refuse a pair of a ``core_clk``
  and an ``apb_clk`` flop. The checks that every chain keeps its two end
  flops and that every flop lands on one chain have not been seen to fail
  on a bad input.
- The four-state run covers the RTL, not a netlist.
- The simulation lands the APB crossing the same way every time, so a table
  write at ``E - r`` = -3 is always taken. The step check's switch to the
  old table there has run only in a copy of the bench that also allows
  either table at -2, where the RTL ignores the write and the runs pass.
- An RTL copy whose disable takes effect one clock late in every slice
  passes the bench. At the top's ports it looks the same as the APB
  crossing landing one clock later, which the specification leaves free,
  and the bench may not probe a slice's ports. The slice's own pipeline
  (the write taking effect for the unload word sampled in the clock in
  which the write reaches the slice) rests on the RTL as written.

Bench runs
----------

The top testbench runs once for each entry below, from the project's root,
with the cases that the reference model writes into ``tests/cases``. Every
run checks ``fmt_load``, the advance codes, the records and the lockstep of
the eight slices in every clock, and the credit and reset rules of the
ports. The sign-off command allows twelve runs, and all twelve are in use.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it adds
   * - ``test=workload``
     - the sustained workload, its shift rate over the longest block of
       shifts (``shift_permille``) and the activity for power, then
       ``clear_sticky`` on loaded slices
   * - ``test=literal``
     - literal-only data, shift rate between 300 and 340 per 1,000 clocks
   * - ``test=halt``
     - eleven halt cases with the fail met while shifting, stalled and in a
       capture step, at most 10 clocks from the failing bit to the last shift
       (``halt_clocks``)
   * - ``test=starve``
     - paused streams stall the strip, once with 1 to 3 shifts left
   * - ``test=signature``
     - signature mode in every slice, the MISR against the model,
       ``load_seed`` in one slice, and ``CTRL`` written during a run in
       both directions
   * - ``test=reset_core``
     - a core reset in mid-run, accesses during it ending with
       ``apb_pslverr``, a word and a start in the first clocks after it,
       reset values and full credits afterwards, then a fresh case
   * - ``test=reset_apb``
     - an APB reset in the middle of a read and of a write while the strip
       runs, ``START``, ``FLUSH`` and ``load_seed`` cut by an APB reset,
       writes and reads meeting short core resets at several phases, and an
       access in the first APB clock after each core reset
   * - ``test=backpressure``
     - round trip 8 with ``fail_ready`` low in long stretches, so the fail
       buffers hold the strip
   * - ``test=restart``
     - a halt, a start while halted, ``CLEAR_ERRORS``, flushes by
       ``pat_source_ready`` and by command (one while shifting), the case
       again whole, slice ``STATUS`` reads meeting a flush by
       ``pat_source_ready`` at 16 phases, none of which may show a slice
       idle without its link up, and 37 short runs with writes of
       ``STEP``, ``LOOP`` and ``PASSES`` around the start and during the run
   * - ``test=registers``
     - reset values, scripted accesses, map width, step and map read-back,
       partial strobes, unmapped offsets, three sequencer runs without data,
       an orphan in each slice alone, and the error bits of three slices
       with ``clear_errors``
   * - ``test=crossbar``
     - an overflow of every stream, then the first half of the map walk, each
       case starving one lane in its last shifts
   * - ``test=maps``
     - the second half of the map walk, read-back of the maps, a run on the
       maps that a core reset left, and a ``DISABLE_LO`` write and unload
       map writes during a run

Six of the runs also check the compare disable:

- ``test=registers``: ``DISABLE_LO`` and ``DISABLE_HI`` read 0 after reset
  in every slice and through the broadcast window, broadcast writes read
  back in all eight slices, each slice's own write reaches only that slice,
  and all 15 partial strobes change nothing.
- ``test=halt``: case ``halt_11``, a slice whose two disabled chains differ
  in every word gives no record, sticky bit or halt request, and in one
  word of another slice a true fail on an enabled chain beside differing
  chains that are masked, disabled or both is the only bit recorded and
  halts at its shift; case ``disable_quiet``, every chain of slice 3
  disabled and slice 2 failing only on a disabled chain with halt on, while
  slice 6 records normally.
- ``test=signature``: a different disable in each slice but slice 0, the
  MISR against the model.
- ``test=reset_core``: a run with disables cut by a core reset, the values
  read before it and 0 after it, and a second case that fails on the
  chains that the first one had disabled.
- ``test=reset_apb``: a run with disables across the APB resets, a read of
  ``DISABLE_HI`` in the first clock after an APB reset (the value is kept),
  a write of ``DISABLE_LO`` in the first clock after one at idle, and a
  read and a write right after each of ten core reset pulses.
- ``test=maps``: a broadcast ``DISABLE_LO`` write in the middle of a
  600-shift run (cases ``disable_live`` and ``disable_live_after``), in
  which one chain of each slice goes from enabled to disabled and another
  the other way. The model writes the records for both values, and the
  bench requires the old records up to each slice's first affected word
  and the new ones from it on. That word is counted from one edge for all
  eight slices, four clocks after the write is issued, and the write is
  issued at the third or the fourth core edge after its setup edge. One of
  the two must explain all eight slices.

The unload map writes run 1,000 shifts at one shift per clock with a fixed
round trip of 3 clocks. Four unload maps of slice 2 (chains 0, 16, 17 and 63)
are each pointed 4 channels up and back while the strip shifts, and only then
does the chain fail. The records give the first and the last unload word that
met each value. Every access starts at the same phase of ``core_clk`` with
the handshake idle, so the bench requires all eight writes to take effect
at the same number of clocks after their APB setup edge. This holds a map
register to the rule that a write takes effect in the next clock, which no
read-back can show.

The error bits are checked at the end of ``test=registers``, with the strip
idle and every error bit cleared. The bench sends one unload word to one
slice at a time while no shift is in flight, so the word is an orphan
(Specification, section Formatter round trip). Eight clocks later the slice
that got the word must read 0x19 in ``STATUS`` (idle, link up and
``err_orphan``) and the other seven 0x09. That slice's own ``clear_errors``
follows, and the broadcast read of ``STATUS`` must then give 0x09. After the
eight slices, one fault is placed in each of three slices in the same few
hundred clocks:

- slice 2 gets a word with tag 3 (``err_tag``),
- slice 4 gets an orphan (``err_orphan``),
- slice 6 gets 144 words on its expected stream, 16 more than the FIFO
  holds (``err_overflow``).

Every slice must show exactly its own bit. After ``clear_errors`` is
written to slice 2 alone, slices 4 and 6 must keep theirs, and a broadcast
``clear_errors`` clears them.

Writes that meet a run
~~~~~~~~~~~~~~~~~~~~~~

Four runs check configuration writes that meet a run, each with the bad
RTL on which its check was seen to fail.

**Commands cut by an APB reset** (``test=reset_apb``). An APB reset falls 6,
13 or 21 ns after the edge at which the APB slave takes a ``COMMAND`` write,
and is held for about four APB clocks. The core has performed the write by
then, so it must act exactly once:

- A top ``START`` into an idle strip, with a run of 60 capture advances,
  raises ``run_busy`` once, leaves ``start_ignored`` at 0 and reads 60 in
  ``TEST_CYCLE``.
- A top ``FLUSH`` takes ``pat_engine_ready`` low once.
- A broadcast ``load_seed``, cut at 13 ns in the middle of a 400-shift
  signature run (case ``reset_apb_seed``), leaves in every slice the MISR
  that the model gives for one ``load_seed``, met by a word sampled 2 to 12
  clocks after the setup edge.

Before the responder was mended, the MISR of slice 0 left out the words
sampled up to 42 clocks after the setup edge, a cut ``START`` left
``start_ignored`` set, and the ``FLUSH`` cut at 21 ns took
``pat_engine_ready`` low twice.

**CTRL during a run** (``test=signature``). In case ``signature_switch``
every slice runs 300 shifts in signature mode, and the expected stream of
each lane is held back until 200 clocks after shift 100. After 100 shifts
the bench writes ``CTRL`` = 0 to all slices. The run must end as a signature
run within the bound of the table runs below, with no record, every slice's
MISR as the model gives it, and 300 in ``TEST_CYCLE``. Case
``signature_next`` follows in compare mode, and the bench writes ``CTRL`` =
1 halfway through it. It must give the model's 16 records, and every MISR
stays at its seed. Both writes read back afterwards. Before the mend, the
assertion ``no_empty_pop`` fired in slice 0 as the first write landed, and
with assertions off the bench stopped on a record of slice 0 in the
signature run.

**One clock for every slice** (``test=maps``). The ``DISABLE_LO`` write
described above must meet every slice at the same edge. Before the
configuration bus was mended, slices 0 to 7 met the new value from words
314, 314, 315, 315, 316, 316, 317 and 317, and neither landing of the
crossing fitted.

**Table writes around the start** (``test=restart``). The restart run ends
with 37 runs on one FILL0 word of 65,536 slices in every stream, so data
never runs short. Each is started by ``run_start``, and 35 of them have a
broadcast write of one table register placed against the start. We count
the place as ``E - r``, as the interface notes do (Interface, section Slice
registers). ``E`` is the first ``core_clk`` edge after the write's setup
edge and ``r`` the clock in which ``run_start`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 34 20 16 16

   * - register
     - table at the start, and the values written
     - ``E - r`` of the first write
     - required
     - seen
   * - ``STEP[0]``
     - 40 shifts and a 5-clock capture (45 advances), rewritten to 60 or
       20 shifts
     - -5, -4
     - taken
     - taken
   * - ``STEP[0]``
     - as above
     - -3
     - either, the same in every slice
     - taken
   * - ``STEP[0]``
     - as above
     - -2, -1, 7, 15, 23, 31, 39, 47
     - ignored
     - ignored
   * - ``LOOP``
     - 5 shifts and a 2-clock capture looped 10 times (70 advances), range
       rewritten to 1..1 or 0..0
     - -5
     - taken
     - taken
   * - ``LOOP``
     - as above
     - 39, 48, 57, 66
     - ignored
     - ignored
   * - ``PASSES``
     - as above, rewritten from 9 to 2
     - -5, 44
     - taken, ignored
     - taken, ignored
   * - ``STEP[1]``
     - 201 passes of 2 shifts and a 6-clock capture (1,608 advances), the
       mask written five times between 0x6 and 0x4
     - 203
     - ignored
     - ignored

Every one of these runs must:

- make exactly the advances of the table in force at its start, in order,
  with the lockstep of the eight slices checked in every clock,
- end within 42 + 3 per advance + 30 clocks of ``run_start``, raise
  ``run_busy`` once and read that table's advance count in ``TEST_CYCLE``,
- read back the table in force, in all eight slices for a write placed at
  ``E - r`` of 0 or less and in slices 0 and 7 for later ones.

At -3 the bench accepts the other table from the first advance in which the
two differ, and the read-back must then show the table that the run
followed. The bench fails when the first write lands at another ``E - r``
than placed, or when a later write reaches the slices less than four clocks
before the last advance shows at the ports. After the ignored mask writes
the next run must still use mask 0x6. The new mask is then written while the
strip is idle, must read back in every slice before the start, and the run
after it must use mask 0x4.

On an RTL copy with ``write_table`` set to ``write_now``, so that the slices
take table writes during a run, ``test=restart`` fails at the first ignored
write (``case table_count advance 40: se 1 shift 1 capture 0, expected se 0
shift 0 capture 3``). With only the writes at ``E - r`` = 47 kept in a copy
of the bench, the same RTL fails on the read-back (``case table_count slice
0, write at E - r = 47: read 1040 gave 0000003b, expected 00000027``).

Surviving mutants
-----------------

Four mutants survive the sign-off draws, two in the slice's and two in the
top's. None of them changes anything that the specification states, so no
bench check can catch them. The command's proof does not set them aside, so
they stay counted as survivors.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw
     - mutant
     - where the command places it
   * - slice
     - load stream cleared only by the flush
     - ``u_stream_load.u_decompressor.clear``
   * - slice
     - alignment entry clocked without a write
     - ``u_align.g_entry[13].u_gate.enable``
   * - top
     - fail packer written when full
     - ``u_slice_3.u_packer.write_now``
   * - top
     - advance count reset value
     - ``u_slice_3.u_sequencer.advance_count``

**Load stream cleared only by the flush.** The mutant drops the slice reset
from ``reset | flush``, the clear of the load stream's FIFO, credit counter
and decompressor.

- Every slice reset also starts the link-down time of the flush, so the
  flush clears the same registers from the second clock of the slice reset
  on, until 16 clocks after it.
- The stream therefore runs for one extra clock at the start of a reset,
  and it is empty after the reset with or without the mutant.
- A credit pulse from that clock reaches the lane port register while the
  top's own synchronized reset still holds it low, because a core reset
  lasts at least four clocks. ``pat_credit`` stays low.
- An overflow event from that clock reaches the slice's error bits while the
  slice reset still clears them.
- The load crossbar register is clocked in every clock of the slice reset,
  so ``fmt_load`` shows the stream's head slice for one clock longer, in the
  seventh clock after ``core_rst_n`` falls, where the design already shows
  zero. The slice is still in its own reset then, also after a reset of four
  clocks. The specification requires the ``fmt_`` outputs low only from the
  twelfth clock of the reset on, so both values are allowed.

We compared the port traces of all twelve runs with and without the
mutant. They differ only in ``fmt_load`` in one clock of three core resets,
in ``test=reset_core``, ``test=reset_apb`` and ``test=maps``.

**Alignment entry clocked without a write.** The mutant drops
``write_valid`` from the clock enable of entry 13, so the entry's clock gate
opens in every clock in which the write pointer rests on it, and the entry
loads the idle write inputs.

- The entry under the write pointer is free unless all 16 entries are in
  use, and the next real write overwrites it before the read pointer can
  reach it.
- The ready rule keeps at most 15 entries in use (Specification, section
  Formatter round trip), so the extra loads never reach the head register.

We ran the twelve runs on an RTL copy that records the largest count of
every alignment FIFO and asserts that it stays below 16. No FIFO held more
than 10 entries. The mutant costs only clock power.

**Fail packer written when full.** The mutant holds ``!full`` at 1 in the
packer's write enable, so a record that finds 128 records in the buffer
overwrites the oldest one instead of being dropped. This needs a record to
arrive while the buffer is full, which the ready rule rules out whatever the
formatter does:

- A slice raises ``ctl_ready`` only while the records held plus the compares
  in flight (alignment entries and the two unload stages) are at most 124.
- A ready sampled at one edge leads to a write into the alignment FIFO three
  clocks later, so at most three earlier readies are not yet counted when a
  ready is sampled. With the ready itself, at most four shifts are added
  after a count of 124.
- Every record comes from a compare, every compare from an alignment entry,
  and a word without an entry is dropped as an orphan. Records, compares and
  entries therefore never exceed 128 together, and a record never meets a
  full buffer.

The bench drives the fail buffers to the rule's limit in
``test=backpressure`` and checks ``err_record_drop`` after every case. With
the mutant in slice 3, the port traces of all twelve runs are the same as
without it.

**Advance count reset value.** The mutant sets bit 34 of the sequencer's
advance count at reset instead of zero. The count feeds only
``advances_many`` and ``advances_low``, and these feed only the advance term
of ``ctl_ready``, which is ANDed with ``stepping``. From reset until a start
no step is loaded, so ``stepping`` is low. The sequencer leaves its stopped
state only through a start, and the start clears the count. One clock later
``advances_many`` follows the cleared count, and the first step is loaded
about 40 clocks after that. Bit 34 is never seen by a ready that can rise.
With the mutant in slice 3, the port traces of all twelve runs are the same
as without it.
