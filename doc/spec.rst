SCE channel engine specification
================================

The SCE engine serves 512 scan channels of a tester SoC. It expands compressed
scan patterns into load data at one shift per clock, compares the returning
unload data against expected data under an X-mask, and reports fails as
128-bit records. The block is a strip with a 4:1 outline between the
pattern-memory controller (north) and the pin-timing formatter (south). Eight
identical slices of 64 channels (``sce_slice``, placed as ``u_slice_0`` to
``u_slice_7``) sit in one row along the south edge. The top logic
(``sce_top``) forms a spine along the north edge.

Three ideas come from the article *An in-depth analysis of the SCANSTA101:
a hardware engine for JTAG boundary-scan test* (in Chinese). Stimulus,
expected and mask data are kept apart (section 2.1). A sequencer runs pairs
of repeat count and step inside an outer loop (sections 2.2 and 3.2).
Unload data is compared on the fly under a mask, with a 32-bit signature
register as the alternative (section 3.2).

Ports and registers are listed in :doc:`interface`. This document gives the
behaviour behind them, the floorplan and the clocking. It describes release
1.1, which adds a compare disable for each logical chain to release 1.0, made
as an ECO on the 1.0 layout. The top's logic, registers, address map and
ports are the same in both releases.

Data flow
---------

Each slice handles one ingress lane and 64 channels.

- Load: ``lane_`` port, load FIFO, load decompressor, load crossbar,
  ``fmt_load``.
- Expected and mask: ``lane_`` port, their FIFOs, their decompressors (in
  step with the load), alignment FIFO, compare.
- Unload: ``fmt_unload``, unload crossbar, compare, fail packer, fail buffer,
  ``rec_``.

Throughput is one 64-chain shift per clock in every slice, which is 512
channels at 1 Gb/s. This rate holds while the compressed input of a slice
averages at most one 64-bit word per clock over its three streams. Data made
only of literals needs three words per shift and runs at a third of the rate.

Streams and credits
-------------------

Each lane carries one 64-bit word per clock with a 2-bit stream tag: 0 load,
1 expected, 2 mask. A word with tag 3 is dropped, and the slice sets its
``err_tag`` status bit. Each stream has its own FIFO of 128 words in a
two-port SRAM.

Flow control uses credits, one per FIFO place. The pattern-memory controller
holds no credits after its own reset and after every fall of
``pat_engine_ready``. One pulse on ``pat_credit[3k+s]`` grants one credit for
stream ``s`` of lane ``k``. The controller sends a word only against a credit
it holds for that stream.

The link of a slice is up when the slice is out of reset, is not flushing,
and sees ``pat_source_ready`` high. The top drives ``pat_engine_ready`` high
when the links of all eight slices are up. While a link is down:

- ``pat_credit`` of that lane stays low,
- every word that arrives on the lane is dropped without an error,
- the FIFOs and decompressors of the slice are empty.

When the link comes up, the slice grants 128 credits to each of its three
FIFOs, one pulse a clock on each stream, and after that one credit for each
word read out of a FIFO. The first pulse comes one clock after
``pat_engine_ready`` rises, and the 128 pulses of each stream come in
consecutive clocks.

The controller must follow two rules. It drives ``pat_source_ready`` low
during its own reset and until it is ready to take credits. In the clock
after it samples ``pat_engine_ready`` low, it stops sending and discards all
the credits it holds. The engine keeps its links down for at least 16 clocks
after either ready falls, which covers the words that were already on their
way.

A word that arrives when its FIFO is full (a controller fault) is dropped,
and the slice sets ``err_overflow``.

Control words
-------------

Each stream is a sequence of 64-bit words. A control word is followed by the
raw words that it calls for, if any. Bit ``i`` of a decoded slice goes to
logical chain ``i``.

.. list-table::
   :header-rows: 1

   * - bits [63:62]
     - name
     - slices produced
   * - 0
     - REPEAT
     - ``n`` copies of the last slice that the stream produced
   * - 1
     - FILL0
     - ``n`` slices of zeros
   * - 2
     - FILL1
     - ``n`` slices of ones
   * - 3
     - LITERAL
     - the next ``n`` words of the stream, unchanged

The count ``n`` is bits [15:0] plus one, so a control word always produces
between 1 and 65,536 slices and no count is odd or empty. Bits [61:16] are
ignored. After a reset or a flush the last slice of every stream is zero, so
a REPEAT at the start of a stream produces zeros. A LITERAL sets the last
slice to its last raw word.

Each FIFO read goes into a fetch register and then a parser. The parser
uses up a LITERAL word itself, so the word takes no clock at the output,
and it turns a REPEAT or FILL word into one entry of an eight-entry command
queue and each raw word into one entry. The head of the queue is a register
that drives the load crossbar or the alignment FIFO directly, and it is also
the last slice of the stream. The number of decoded slices that a stream
reports is the number that its queue can give, at most eight, so a queued
FILL of 1,000 counts as eight. Reads stop once the queue entries and the
two words in flight reach eight, so every fetched word has room. A FIFO
place returns as a credit when its word is read out of the SRAM.

The decompressors run whenever their queues have room, independently of the
sequencer, and the contents of FIFOs and queues survive a normal run end. A
write that finds its FIFO full is dropped, even when a read frees a place in
the same clock.

Sequencer
---------

The sequencer steps through a table of 16 steps. Each step has a kind
(shift, capture or idle), a count of clocks (the field plus one), and a
4-bit capture mask. Three fields of the ``LOOP`` register set the range
``first`` to ``last`` of the outer loop and the ``end`` step of the run. The
loop runs ``PASSES`` plus one times. A run therefore executes steps 0 to
``first`` minus one once, the loop range the set number of times, and the
steps after ``last`` up to ``end`` once. A table in which ``last`` is below
``first`` or above ``end`` runs steps 0 to ``end`` once.

Writes of the table, ``LOOP`` and ``PASSES`` are ignored while the sequencer
runs, which is from the start until the run's last advance or a flush, so
a run keeps the table that it started with. A strip halted before its
run's last advance holds its sequencers where they stopped, and its table
ignores writes, until its flush. The table of the next run is written while
the strip is idle (``run_busy`` and ``run_halted`` low). ``STEP``, ``LOOP`` and ``PASSES`` must hold the same values in every slice, so they are written
through the broadcast window. A run whose slices' tables differ may not end
before a flush.

The sequencer moves only on ``ctl_advance``, which the top broadcasts to all
slices. Each advance is one clock of the current step:

.. list-table::
   :header-rows: 1

   * - step kind
     - ``fmt_shift``
     - ``fmt_se``
     - ``fmt_capture``
     - data
   * - shift
     - 1
     - 1
     - 0
     - one slice from each stream
   * - capture
     - 0
     - 0
     - the step's mask
     - none
   * - idle
     - 0
     - 1
     - 0
     - none

In a clock without an advance, ``fmt_shift`` and ``fmt_capture`` are 0 and
``fmt_se`` keeps its value. ``fmt_load`` changes only in a shift clock, when it
carries the load slice through the load crossbar. In compare mode each shift
also takes one expected and one mask slice. In signature mode it takes one
mask slice and no expected slice. Each slice takes the mode (``CTRL`` bit
``signature``) at the run start, so every shift and every unload word of a
run follows the mode that the run started with, and a write of the bit
during a run acts from the next start.

Two counters go with every shift into the alignment FIFO:

- The test cycle counts advances since the run started, so it is the same in
  every slice and does not move with stalls. The first advance of a run is
  cycle 0.
- The pattern number is the number of capture steps completed in the run,
  minus one, modulo 2 to the 24th. Shifts before the first capture carry
  0xFFFFFF. A capture step completes at its last clock.

A fail record carries both values of the shift whose unload word failed.

Lockstep, ready and advance
---------------------------

All eight slices shift in lockstep, because the device under test shifts its
512 chains on one scan clock. Each slice computes ``ctl_ready`` every clock
and the top ANDs the eight flags in one register at the centre of the spine,
clears the result while the strip is halted or not running, and broadcasts it
to every slice as ``ctl_advance`` with equal depth. Between the ready register
of a slice and the advance input register of every slice there are three
register stages (the loop depth ``D``), so ``D`` advances can be on their way
when a slice evaluates its ready.

A slice raises ``ctl_ready`` only when all of these hold:

- every stream in use holds at least ``min(D + 1, shifts left)`` decoded
  slices, where shifts left is the number of shift clocks of the run that the
  sequencer has not yet performed. The expected stream is not in use in
  a run in signature mode,
- the alignment FIFO has at least ``D + 1`` free entries,
- the fail buffer has at least ``D + 1`` free places beyond one for every
  compare still in flight (alignment FIFO entries and unload stages).

The slice works out the number of shift clocks and of advances of the run
when the run starts, from the step table, the loop range and ``PASSES``. This
takes 42 clocks, during which ``ctl_ready`` stays low. The run then steps
through the same table, which ignores writes until the run ends, so it makes
exactly the advances counted, in every slice. Once no shifts are left,
capture and idle steps need no data, so a run always ends.

A slice also holds ``ctl_ready`` low once the advances already on their way
cover the rest of the run, so that no advance arrives after the last step.
With fewer than four advances left, ready may rise only in every third clock
counted from the start. That clock is the same in every slice, so that no
slice holds back the others at the end of a run.

The ready rule holds because exactly one register, at the centre, lies
between the ``ctl_ready`` register of a slice and the advance input register
of every slice. A count sampled in clock ``c`` covers the pops of clocks ``c``
to ``c + 3``.

A decoded-slice buffer never runs empty on a shift. An assertion in the RTL
checks this in every simulation.

Formatter round trip
--------------------

The formatter answers each ``fmt_shift`` with exactly one unload word, in
order. If ``fmt_shift`` is high in clock ``n``, the matching
``fmt_unload_valid`` is high in one clock from ``n + 1`` to ``n + 8``. The
round trip is therefore 1 to 8 clocks.

The alignment FIFO has 16 entries of expected slice, mask slice, pattern
number and test cycle. An entry is written in the clock of its shift and
read when its unload word reaches the compare stage, two clocks after the
port register. At the longest round trip an entry lives 11 clocks, so at
most 11 entries are in use. The ready rule keeps ``D + 1`` = 4 more free,
which gives 15 of 16.

An unload word that arrives while no shift is in flight is dropped, and the
slice sets ``err_orphan``. During the 16 clocks of a flush unload words are
dropped without an error. After them an unload word with no shift in flight
is an orphan, also while ``pat_source_ready`` holds the links down.

Compare and signature
---------------------

Each slice has a compare disable bit for every logical chain, in
``DISABLE_LO`` and ``DISABLE_HI``, so that test engineering can leave out a
chain whose tester pin is broken on one load board without rewriting the
mask stream. A set bit acts as a mask bit of its chain on every unload word,
in both modes::

    ignore = mask OR disable

Release 1.0 has no compare disable, and its compare and MISR use the mask
alone.

In compare mode every unload word gives a fail vector in logical chain
order::

    fail = (unload XOR expected) AND NOT ignore

Each set bit sets the sticky fail bit of its chain. A non-zero fail vector
makes one fail record. If ``halt_enable`` is set, it also raises the slice's
halt request, which stays set until the next flush. A halted strip leaves
every sequencer where it stopped, so each slice reads busy and not idle until
the flush. When the last unload word of a run raises the halt, the
sequencers have already stopped, so the slices read not busy, and those
without a halt request read idle. A disabled chain sets no sticky bit, adds nothing to a record's
fail vector and raises no halt request, and a word that differs only on
disabled chains makes no record.

The alignment entry is read when its unload word moves from the port
register to the crossbar stage. An unload word in the port register while
the alignment FIFO is empty and no flush is on is an orphan.

In signature mode a 32-bit MISR compresses the masked unload data. With
``m = unload AND NOT ignore`` and ``f = m[31:0] XOR m[63:32]``::

    misr = {misr[30:0], 1'b0} XOR (misr[31] ? MISR_POLY : 0) XOR f

The MISR resets to 0xFFFFFFFF and loads ``MISR_SEED`` at every run start in
both modes and on the ``load_seed`` command. It compresses only in signature
mode.
No expected words are sent, and the fail vector, sticky bits, records and
halt request stay zero.

Sticky bits are cleared at run start and by the ``clear_sticky`` command.
When a command meets an unload word in the same clock, the word wins for a
sticky bit (a fail sets it), and the seed wins for the MISR (the word is not
compressed).

Disabling a chain keeps its sticky bit if it is already set. A write of a
``DISABLE`` register takes effect also during a run, from an exact unload
word in each slice (Interface, section Compare disable during a run). A
core reset clears both registers with the rest of the configuration, and an
APB reset alone leaves them unchanged. The disable adds no register stage,
so the halt latency (section Halt on fail) is the same as in release 1.0.

Fail records
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:64]
     - fail vector, bit ``i`` for logical chain ``i``
   * - [63:32]
     - test cycle of the shift
   * - [31:8]
     - pattern number of the shift
   * - [7:5]
     - slice number, written by the merge tree
   * - [4:2]
     - zero
   * - [1]
     - ``halt_enable`` was set and the slice had no halt request yet, so this
       record raised it
   * - [0]
     - first record written by the slice since run start

Each slice writes its records into a fail buffer of 128 entries of 128 bits
(two SRAMs side by side) and sends them north in order. A record that finds
the buffer full is dropped and the slice sets ``err_record_drop``. The ready
rule prevents this whatever the formatter does, because every compare comes
from an alignment entry that the rule counts, and extra unload words are
dropped as orphans. The bit stays as a fault indicator.

The merge tree in the top has seven nodes of two inputs each, at the slice
pair boundaries, the quarter points and the centre. Each node takes its two
inputs in round-robin order, so the order of records from different slices
is free. Records from one slice keep their order. Each level writes its bit
of the slice number: the pair nodes bit 5, the quarter nodes bit 6 and the
centre node bit 7, each with 0 for its western input.

Halt on fail
------------

The specification allows 10 clocks from the edge at which the ``fmt_unload``
port register samples a failing bit to the first edge after which no slice
shifts. The design uses 6:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - ``fmt_unload`` port register
   * - 1
     - unload crossbar output
   * - 2
     - compare: fail vector and its 64-input OR
   * - 3
     - slice halt request, next to the slice's north pins
   * - 4
     - top: advance register at the centre, cleared by any request
   * - 5
     - slice advance input register
   * - 6
     - ``fmt_shift`` low and load-side clocks stopped in every slice

The unload side and these registers never stop with the load side, so a fail
reaches the centre in the same time whether its slice is shifting, stalled
or in a capture step.

The measured figure ``halt_clocks`` is the smallest ``N`` such that after
every edge from ``E + N`` on, until the next flush, ``fmt_shift`` is low in
every slice, where ``E`` is the edge that samples the failing bit.

Run control
-----------

The strip is in one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - ``run_busy``
     - ``run_halted``
     - left by
   * - idle
     - 0
     - 0
     - an accepted start
   * - running
     - 1
     - 0
     - the last unload word compared in every slice after the last step, or
       a halt request
   * - halted
     - 0
     - 1
     - a flush

A start comes from ``run_start`` or the ``START`` command. It is accepted
only in the idle state, with every slice out of reset, idle and with its link
up. Any other start is ignored and sets the ``start_ignored`` status bit, and
a ``run_start`` held high sets it in each further clock. A start in the four
clocks after the top's synchronized core reset ends is ignored and sets
``start_ignored``. For
seven clocks after an accepted start or a flush the top refuses starts and
does not judge run end or halt, because the slice flags lag by up to four
clocks. The
top registers the start at the centre and broadcasts it to the slices with
equal depth, so every sequencer starts in the same clock. The FIFOs keep
their contents across a normal run end, so the next run can be streaming in
already.

``run_busy`` rises two clocks after the clock in which an accepted
``run_start`` is high, and falls at most seven clocks after the later of the
run's last unload word and the clock in which its last advance shows at the
``fmt_`` outputs. ``run_halted`` rises at edge ``E + 5``, with ``E`` as in
section Halt on fail. A slice register write whose access ended
(``apb_pready``) before the clock in which ``run_start`` is high, or before
the access of the ``START`` command began, is part of the run.

A flush comes from the ``FLUSH`` command, or from a fall of
``pat_source_ready``. It returns the strip to idle from any state. Every slice
then takes its link down for 16 clocks, empties its FIFOs, decompressors,
command queues, alignment FIFO and unload pipeline (a fail in the compare
register is dropped with no record), stops its sequencer, and clears its
halt request. The advance is held low in the clock that sends the flush, and
``fmt_se`` keeps its value. Records already in the fail buffer
and the merge tree are still delivered, and configuration, sticky bits and
the MISR are kept. After the flush the links come up again once
``pat_source_ready`` is high, and the credits are granted anew, so the
controller sends the next run from its start. A halted strip needs a flush
before the next start.

When a start and a flush meet in one clock, the flush wins and the start is
ignored and sets ``start_ignored``.

Configuration
-------------

The APB4 slave works on ``apb_clk``. A four-phase request and acknowledge
handshake, with the address and data held, carries each access to
``core_clk``, and read data comes back the same way. The core-side responder
performs the access on the configuration bus, which runs along the spine
with one register stage per slice pair. Each slice has its own select, and a
broadcast select reaches all eight. A write reaches every slice in the same
clock, the one in which the last stage delivers it, so a broadcast write
acts in all slices at once. A read is taken by each pair from its own stage.
Read data is OR-merged back, so a read of the broadcast window returns the
OR of the slices.

Writes of registers take effect in the next clock, also while a run is
active. The exceptions are the step table, ``LOOP`` and ``PASSES``, which
ignore writes while a run steps through them, and the mode bit
``signature``, which a run takes at its start (section Sequencer). Only accesses of the whole word are performed. A write with any
``apb_pstrb`` bit low completes without an error and changes nothing.

Resets
------

Both resets are active low. Each is taken through a two-flop synchronizer in
the top and then used as a synchronous reset. Each must be held low for at
least four clocks of its domain while that clock runs.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - Resets the top's core logic and, through a pipeline of equal depth,
       every slice: configuration to its reset values, FIFOs, sequencers,
       records. ``pat_engine_ready``, ``pat_credit``, ``fail_valid``,
       ``run_busy``, ``run_halted`` and every ``fmt_`` output are low from
       the twelfth clock of the reset on at the latest (two synchronizer
       stages, the slice reset pipeline and the output registers) until the
       reset ends. The
       APB side keeps working: an access that meets the core in reset at any
       point between the responder taking it and its acknowledge completes
       with ``apb_pslverr`` high, read data zero and no effect. A write that
       reached a slice just before the reset is then undone by that reset.
   * - ``apb_rst_n``
     - Resets the APB slave and, through a synchronizer to ``core_clk``, the
       core-side responder. ``apb_pready`` is low during the reset. An access
       that the core had already performed stays done, and an access that
       the reset cuts is performed at most once. The engine keeps running.

Every functional clock gate is on while its slice is in reset, so that the
synchronous reset reaches the gated registers. A slice holds its internal
reset for at least two clocks.

After its reset the APB side raises a request only once it has seen the
acknowledge low, and the responder takes a request only once it has seen
the request low. The responder leaves its reset before the APB slave does,
and the request that the slave still holds then may be one that was already
performed. While the core is in reset, the responder answers every
request with an acknowledge and an error bit, and ``apb_pslverr`` comes only
from that bit. The responder is reset by ``apb_rst_n``, not by
``core_rst_n``, so a short core reset never ends an access twice.

No port accepts a transfer while the logic behind it is in reset. The
ingress lanes have no credits then, the fail egress shows no valid, and APB
accesses either wait (APB reset) or end with an error (core reset).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``apb_clk``
     - ``test_se``
   * - ``func``
     - 1.0 ns
     - 10 ns, asynchronous
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Setup uncertainty is 30 ps and hold uncertainty 8 ps for both clocks in both
modes, with 5% on-chip variation. The corner for setup is SS at 0.63 V and
100 C, and hold is met at SS and FF.

The only crossings are the APB handshake (request, acknowledge and the held
data behind them) and the reset synchronizers. Each has a two-flop
synchronizer behind the wrapper ``sce_sync``. The responder's error bit goes
back to the APB side as held data behind the acknowledge.

Clock gating in each slice has two functional groups, both behind the
wrapper ``sce_clock_gate``, whose test enable is ``test_se``. The load side
(load crossbar and ``fmt_load``) is enabled by the advance of a shift step. The
unload side (``fmt_unload`` port register, unload crossbar, compare, packer) is
enabled by ``fmt_unload_valid``, by the valid bits of its own pipeline, and by
reset, flush, run start and the commands that write its registers. The ready,
halt and advance registers run on the free clock.

Storage that is written seldom has a clock gate per register instead of an
enable multiplexer per flop, because the cell list has no enable flop: each
of the 16 alignment FIFO entries and its head register, and each step, load
map, unload map and ``DISABLE`` register of the configuration target (146
gates, 144 in release 1.0). A gate opens for its register's write, and the
configuration gates also for reset.
The alignment FIFO entries have no reset, since the pointers mark them empty.

Crossbars
---------

Each crossbar output is a ``XBAR_REACH``:1 selection from a window of channels
centred on its own, with wrap-around, built as a tree of 2:1 AND-OR stages
between two registers. The first synthesis gave 9,350 cells per crossbar at a
reach of 64 and 4,169 at 32, with the whole slice at 60,638 cells against the
first estimate of 27,000 (run 001). ``XBAR_REACH`` is therefore 32, the
smallest reach accepted, so a map offset reaches from -16 to +15.

Slice size
----------

The planned slice is 35,250 cells with 7,532 flops and 163 clock gates at
synthesis (run 028, ``XBAR_REACH`` 32), of which five cells are the SRAMs.
The first estimate was 27,000 cells with about 6,500 flops at a reach of
64. Placement, the clock tree and repair add about 6,000 buffers and
clock cells on top of the synthesized count. The table gives each unit's
cells and flops from the synthesis report, against its first estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - cells
     - flops
   * - ingress
     - 400
     - 143
     - 68
   * - stream FIFOs (three, SRAMs apart)
     - 600
     - 639
     - 96
   * - decompressors (three)
     - 4,500
     - 11,112
     - 2,157
   * - alignment FIFO
     - 4,500
     - 5,653
     - 3,165
   * - load and unload crossbars
     - 8,800 (reach 64)
     - 8,338
     - 128
   * - sequencer
     - 1,600
     - 3,730
     - 281
   * - compare
     - 900
     - 1,179
     - 218
   * - fail packer
     - 800
     - 728
     - 160
   * - configuration target
     - 2,500
     - 3,240
     - 1,174
   * - clock gates
     - not counted
     - 163
     -
   * - control and slice ports
     - not counted
     - 315
     - 85
   * - SRAMs and their wrappers
     - not counted
     - 10
     -
   * - slice
     - 27,000
     - 35,250
     - 7,532

The crossbars came in under their estimate only because the reach went
from 64 to 32. Two units account for most of the excess.

- Each decompressor holds an eight-entry queue of decoded 64-bit slices
  with their source tags, a prefetch word and the head's repeat count. Its
  read side selects one of eight 64-bit entries every clock, and without a
  multiplexer cell in the list that selection is a tree of AND-OR cells.
  The estimate was made for a buffer of about six entries.
- The sequencer selects its 22-bit step entry from the 16 steps of the
  table, and it keeps two 47-bit run lengths (shifts and advances left),
  each summed over the steps and multiplied by the pass count with a
  23-bit adder, so that the slice's ready flag can look ahead. These run
  lengths were not part of the unit when it was estimated.

The alignment FIFO and the configuration target hold their storage in
plain scan flops, because the list has no enable flop, so both grow with
their bit count. Nothing is padded or cut to reach a count.

Scan
----

Full scan with one chain set per clock domain: eight chains in each slice
(``test_si[7:0]`` to ``test_so[7:0]``) and eight in the top
(``test_si[71:64]``), of which chain 71 is on ``apb_clk``. The RTL declares the
scan ports and ties the outputs low. The flow swaps flops for scan flops and
stitches the chains by location before placement. In ``shift`` mode
``test_se`` is 1 and both clocks run at 100 MHz.

The top's ``core_clk`` flops form chains 64 to 70 in seven strips of equal
count from west to east, each running east and back west so that both ends
are at the west edge. Chain 71 holds the ``apb_clk`` flops. The second stage
of each synchronizer follows its first stage directly on its chain, so that
no chain ends on a first stage.

Once the clock tree is built, each domain's chains are stitched again so
that neighbours on a chain share a clock leaf where they can. The flops are
grouped by the cell that drives their clock pin, the groups are cut into
chains of equal length (within one flop) in the same strips, and the flop
at each end of a chain keeps its place and its wiring to the scan pin.
Chain lengths and the synchronizer rule are as above. In the slice this
leaves 957 of 7,532 shift paths between two leaves instead of 5,605
(run 028). The order of the flops on a chain is therefore a result of the
layout and is given by the final netlist, not by this specification.

Memories
--------

Every SRAM is a ``fakeregfile_128x64`` (128 words of 64 bits, one read and one
write port on separate clock pins, both on ``core_clk``) behind the wrapper
``sce_sram_2p``. Read data appears after the read clock edge and is registered
in the next. All pins lie on one 33.6 um edge on M4. A slice holds five: the
load, expected and mask FIFOs and the two halves of the fail buffer.

Floorplan
---------

The outline follows from the first synthesis and is fixed at RTL freeze.
The slice core is sized for 46% starting utilization, measured as the
synthesized standard-cell area over the core area left by the SRAMs,
because the crossbars are wire-bound.

- The slice has two SRAM columns. The three stream FIFOs stand on its west
  edge and the two fail-buffer SRAMs on its east edge, mirrored so that their
  pins face the core, with about 6 um free beside the pins for escapes and
  hold buffers.
- The FIFO column sits under the ``lane_`` pins and the fail-buffer column
  under the ``rec_`` pins. The decompressors and the alignment FIFO lie
  beside the FIFO column, the compare and packer beside the fail-buffer
  column, and the crossbars in the southern half next to the channel pins.
- South pins are in channel order, with ``fmt_load[c]`` beside
  ``fmt_unload[c]``.
- The top outline is 4:1. From south to north it has a band of about 4 um
  for port buffers, the row of slices with channels of at most 12 um between
  them, and a spine of about 20 um. The top finds the slices by query and
  places them flush on one row.
- Slices route on M1 to M5 with pins on M5. The top routes signals on M1 to
  M7, and M8 and M9 carry power only.

Power
-----

The slice grid has M1 and M2 rails, M4 and M5 straps, straps over the SRAMs
for their M4 pins, and supply pins on M5. The M4 straps are pairs of
minimum-width (0.024 um) straps centred between two rails every 4.32 um,
because a wider strap takes the M4 pads of the rail via stacks (run 004).
They stop at the core, so the supply pins stay on M5. The top adds M6 and M7 straps and a
mesh on M8 and M9, with its supply pins on M9. The static drop limit of 2% per
rail is shared as 1.0% in the slice, from its M5 pins, and 1.0% in the top,
from its M9 pins. Every SRAM draws 3 mW at full load.

Clock tree
----------

``core_clk`` enters at the north centre. An H-tree of three levels in the
spine reaches the eight slice clock pins with equal length. The top's own
registers are balanced to the slices' insertion delay from their timing
model. SRAM clock pins hang on the register tree, not on a macro tree.

Cell list
---------

A script derives the approved list from the installed Liberty at build time.
It removes logic cells with a drive below x1 (names with ``xp``; tie, tap and
filler cells stay), the AOI, OAI, AO and OA cells with a stack of three in
either network, the compact full adder and the majority cells. Only RVT, LVT
and SLVT cells are used. Synthesis, repair, clock tree, hold and ECO steps
all read the same list, and a report counts instances off the list in every
netlist. SLVT stays at 25% of the cells or less at each level.
