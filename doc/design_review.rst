Design review
=============

The plan went through two reviews before design work, and the plan of
change 1.1 (compare disable, made as an ECO on the 1.0 layout) through a
third, each working only from the requirements and the plan. Each finding
below has its failing case, its severity, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every slice runs {shift 1000, capture}. Slice 0 stalls 10 clocks on
       a literal burst, so it captures at clock 1012 and slice 1 at 1002.
       One group of chains is captured 10 shifts short.
     - high
     - Lockstep. Each slice raises ``ctl_ready``, the top ANDs the flags at
       the centre and broadcasts ``ctl_advance`` with equal depth.
     - ``test=starve``, and the lockstep check of every run
   * - R2
     - The expected stream opens LITERAL 100 with 10 words arrived. The old
       gate counted words that did not exist, so the 11th unload word had
       no expected slice. LITERAL 1, word, FILL0 1 needs 1.5 words a slice
       against one SRAM read a clock.
     - high
     - All three streams are decoded at shift time. Expected and mask slices
       wait in the alignment FIFO, and readiness counts decoded slices only.
     - ``test=starve`` (pause inside a LITERAL, the 1.5-word pattern), RTL
       assertion that no compare lacks its entry
   * - R3
     - Slice 3 stalls 20 clocks on an empty load FIFO. Its last unload
       words reach a stopped port register and are lost, and a fail among
       them waits well past 10 clocks.
     - high
     - Two clock-gate groups. The unload side runs on
       ``fmt_unload_valid`` and its own valid bits. Ready, halt and advance
       registers run on the free clock.
     - ``test=halt`` (fails while shifting, stalled and capturing),
       ``test=backpressure``
   * - R4
     - Pattern p stalls 10 clocks at shift 500, and a free-running count
       logs a fail at shift 700 as 710. The unload seen while p loads
       carries p-1's response.
     - high
     - The test cycle counts advances. Each alignment entry carries the
       test cycle and pattern number of its shift, and the pattern number
       counts completed capture steps.
     - ``test=restart``, ``test=workload`` (record fields against the
       model)
   * - R5
     - The slices are identical, so the centre node saw records from
       slices 0 and 1 alike.
     - medium
     - Each merge level writes its own bit of the slice number.
     - ``test=backpressure`` (fails in every slice)
   * - R6
     - Core reset ends at edge T and the controller sends a word at T+1
       into a slice still in reset. The word is lost and the sender stays
       one credit short.
     - high
     - The controller starts with no credits, the slices grant 128 per FIFO
       once out of reset, ``pat_credit`` is low in reset, and a start is
       ignored until every slice is idle.
     - ``test=reset_core``
   * - R7
     - An APB write is acknowledged, a short core reset clears the
       handshake, the write is done again and then ends with
       ``apb_pslverr`` although it took effect.
     - medium
     - The core-side responder is reset by ``apb_rst_n`` synchronized to
       ``core_clk``. During core reset it answers with acknowledge and an
       error bit, which alone drives ``apb_pslverr``. The APB side raises a
       request only after it has seen acknowledge low.
     - ``test=reset_apb``, ``test=reset_core``
   * - R8
     - A signature run sends no expected words, so the old gate never
       opened. With a dummy FILL0 stream, the masked unload became the fail
       vector and halted on the first 1.
     - medium
     - In signature mode the expected stream is not used, and the fail
       vector, sticky bits, records and halt request stay zero.
     - ``test=signature``
   * - R9
     - Five SRAMs of 8.36 um in one row with 5 um channels need 66.8 um,
       and mirrored pairs put 420 pins into 242 escape tracks.
     - high
     - Two SRAM columns, the stream FIFOs west and the fail buffer east,
       pins facing the core, about 6 um free beside the pins.
     - first slice placement and global route, congestion at the SRAM pins
   * - R10
     - The unit rows summed to 19,600 cells, and 3,240 um² left 0.055 um²
       for each logic cell, below the smallest approved NAND2.
     - medium
     - Recounted with AO22 crossbars, scan flops and the alignment FIFO.
       The first synthesis sets ``XBAR_REACH`` and the outline.
     - first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With loop depth 3 a slice needs 4 decoded slices to be ready. Seven
       shifts remain and a lane pauses with 4 buffered. The advances in the
       loop use them, the strip stalls with 3 shifts left, and 3 is never
       4, so the run hangs. Capture and idle steps after the last shift get
       no advance. In signature mode the empty expected buffer keeps ready
       low for good.
     - high
     - A slice needs ``min(D + 1, shifts left)`` slices in each stream that
       is in use. The shifts of the run are counted at start from the step
       table. The expected stream is not in use in signature mode.
     - ``test=starve`` (pause before the last shifts), ``test=signature``
   * - S2
     - Sticky bits are set and the unload pipeline is empty when
       ``core_rst_n`` falls. The compare clock is gated off, so the
       synchronous reset never reaches the sticky bits or the MISR. A seed
       or clear written before the first unload word is lost the same way.
     - high
     - Every functional clock gate is on during reset, the slice holds its
       reset for at least two clocks, and the unload-side gate also opens
       for flush, run start and the commands that write its registers.
     - ``test=reset_core`` (sticky bits read zero after a reset), gate
       simulation from random starts
   * - S3
     - The controller holds 60 load credits when ``core_rst_n`` alone
       falls. A low ``pat_credit`` does not cancel them, so it can send
       into logic in reset, or later hold 188 credits for 128 places. A
       controller released 128 clocks after the engine misses every grant.
     - high
     - A ready in each direction: ``pat_engine_ready`` and
       ``pat_source_ready``. The controller drops its credits while the
       engine's ready is low. The slices grant only while both are high, and
       drop words for at least 16 clocks after either falls.
     - ``test=reset_core`` (credits counted across the reset)
   * - S4
     - A fail halts the strip at shift 500 of 1,000 with stream words still
       in the FIFOs and decoders. A new start is either ignored for good or
       runs on the old run's data.
     - high
     - A flush (``FLUSH`` command, or a fall of ``pat_source_ready``)
       empties streams, decoders, alignment FIFO and sequencer, re-grants
       the credits and returns the strip to idle. A halted strip accepts a
       start only after a flush.
     - ``test=restart``
   * - S5
     - ``fail_ready`` is low and every word fails. 12 places are free and 12
       compares in flight, so ready stays high, and the four advances in
       the loop bring 16 records for 12 places. The alignment FIFO, sized
       for the round trip alone, has the same fault.
     - high
     - Both buffers keep ``D + 1`` places beyond the compares in flight.
       The alignment FIFO has 16 entries: 11 for the longest round trip
       with the unload stages, and 4 in reserve.
     - ``test=backpressure`` (round trip 8, every word failing)

Change 1.1 review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The 1.0 slice has filler or decap cells on every free site, so a new
       scan flop finds no legal site. Removing all fill first deletes
       hundreds of 1.0 instances, and the frozen check fails on "no start
       cell moved or removed".
     - medium
     - Fill is removed only where the new cells go and put back after
       placement. The frozen comparison does not count physical-only cells
       (run 038), so no exception is needed.
     - runs 037 and 038 (the slice change), and the frozen check and DRC of
       the 1.1 sign-off of the slice
   * - R12
     - With ``fail = (u XOR e) AND (m OR d)``, a real fail (u=1, e=0, m=0,
       d=0) gives 0 and a masked X (m=1) gives 1. Replacing the 1.0
       inverter on the mask by a NOR2 removes 64 start cells.
     - medium
     - A new gate on each load of the mask head register: ``NOT m AND NOT
       d`` on a load of the inverted mask, ``m OR d`` on a load of the
       true mask, the loads of the MISR fold included. Every 1.0 cell
       stays.
     - ``test=halt`` (a true fail on an enabled chain beside a masked X on
       a disabled chain in one word), equivalence against the patched RTL
       in the 1.1 sign-off of the slice
   * - R13
     - The 64 new flops hang on one 1.0 clock leaf, and new loads on 1.0
       reset and enable buffers slow 1.0 registers.
     - medium
     - A new leaf buffer of the 1.0 leaf cell, placed beside the leaf that
       feeds the nearest configuration gate and driven from its parent, and
       new buffers for the reset and enable fan-out. Repair uses new cells
       only. While the router runs, the tracks beside the clock trunk wires
       are blocked, because their spacing rule is off then. No 1.0
       register's clock arrival moves by more than 2 ps.
     - runs 037 and 038 (1.0 clock arrivals before and after; run 038
       misses the 2 ps target with 3.2 ps), timing in the 1.1 sign-off of
       both levels
   * - R14
     - A broadcast write during a run reaches the slice pairs in different
       clocks, so no single unload word is the first one affected.
     - low
     - The specification gives the first affected word of each slice from
       the clock in which the write reaches that slice, and states what is
       free at the ports. Since the mend of D2 a write reaches every slice
       in the same clock.
     - ``test=maps`` (a broadcast write during a run, the first affected
       word of each slice against the model)
   * - R15
     - Stitching all 64 new flops into the nearest chain makes that chain
       about 7% longer (1,005 or 1,006 flops against 941 or 942).
     - low
     - Eight new flops go into each of the eight chains, at its nearest
       point. The longest chain is at most 8 flops longer than in 1.0, as
       an ECO target.
     - scan shift through every chain of both levels, run 037
       (chain report)

Defects after sign-off
----------------------

Three defects were found in the signed-off RTL of change 1.1 by working
cases through it against the specification. They are listed here in the
same form. Their mends changed the RTL of both levels, which were then laid
out again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - An APB reset falls 15 to 35 ns after the setup phase of a ``START``
       write. The responder leaves its reset about 2 ns after the fall,
       while the APB slave still holds the request for 20 to 30 ns, so the
       held write is issued again in every core clock in between: the run
       starts and ``start_ignored`` then reads 1, and a cut ``FLUSH`` takes
       the links down twice.
     - high
     - The responder accepts, refuses and issues nothing while in reset,
       and after its reset takes a request only once it has seen the
       request low.
     - ``test=reset_apb`` (``START``, ``FLUSH`` and ``load_seed`` writes cut
       by an APB reset, each effect counted at the ports)
   * - D2
     - A broadcast ``STEP`` write during a run reaches slice pair ``p``
       ``p`` clocks after slices 0 and 1, so in one capture step slices 0
       to 5 show the new mask and 6 and 7 the old. A step count written
       during a run made the walk over the live table longer or shorter
       than the advance count of the start, so the run hung or ended at a
       wrong total.
     - high
     - A write reaches every slice in the clock of slices 6 and 7. Writes
       of the table, ``LOOP`` and ``PASSES`` are ignored while the
       sequencer runs, so the counts and the steps come from one table.
     - ``test=restart`` (step count, loop range and step mask written around
       and during 37 runs, each write judged taken or ignored from its
       clock), ``test=maps`` (a write during a run reaches every slice in
       one clock), and the lockstep check of every run
   * - D3
     - ``CTRL.signature`` is cleared during a signature run. Advances
       granted while the expected stream was not in use then pop it, the
       buffer runs empty and those unload words are compared against a
       stale expected slice.
     - high
     - Each slice takes the mode at the run start, for its streams, its
       ready rule and its compare.
     - ``test=signature`` (``CTRL`` written during a run in both
       directions, the run ending in its start mode, and the next run in
       the new one)

