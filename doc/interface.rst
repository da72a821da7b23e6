Interface
=========

This is what the engine shows at its ports and registers. Clock ``n`` below
means the value that a register launches at edge ``n`` and its receiver
samples at edge ``n + 1``. Every output of the engine comes from a register.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz engine clock, north centre
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low, at least 4 clocks
   * - ``pat_valid``
     - in
     - 8
     - core
     - bit ``k``: a word on lane ``k`` in this clock
   * - ``pat_stream``
     - in
     - 16
     - core
     - ``[2k+1:2k]``: stream of lane ``k`` (0 load, 1 expected, 2 mask)
   * - ``pat_data``
     - in
     - 512
     - core
     - ``[64k+63:64k]``: word of lane ``k``
   * - ``pat_credit``
     - out
     - 24
     - core
     - ``[3k+s]``: one credit for stream ``s`` of lane ``k`` per clock high
   * - ``pat_engine_ready``
     - out
     - 1
     - core
     - all eight links up; the controller drops its credits while it is low
   * - ``pat_source_ready``
     - in
     - 1
     - core
     - controller ready to take credits; a fall flushes the strip
   * - ``fail_valid``
     - out
     - 1
     - core
     - ``fail_data`` holds a record
   * - ``fail_data``
     - out
     - 128
     - core
     - fail record
   * - ``fail_ready``
     - in
     - 1
     - core
     - a record moves at an edge where both are high
   * - ``run_start``
     - in
     - 1
     - core
     - start request, one clock or longer (each clock high is a request)
   * - ``run_busy``
     - out
     - 1
     - core
     - running, until the last unload word is compared
   * - ``run_halted``
     - out
     - 1
     - core
     - halted by a fail, until the next flush
   * - ``fmt_load``
     - out
     - 512
     - core
     - ``[64k+c]``: load data of channel ``c`` of slice ``k``
   * - ``fmt_shift``
     - out
     - 8
     - core
     - bit ``k``: slice ``k`` shifts in this clock
   * - ``fmt_se``
     - out
     - 8
     - core
     - bit ``k``: scan enable of slice ``k``
   * - ``fmt_capture``
     - out
     - 32
     - core
     - ``[4k+3:4k]``: capture-pulse enables of slice ``k``
   * - ``fmt_unload``
     - in
     - 512
     - core
     - ``[64k+c]``: unload data of channel ``c`` of slice ``k``
   * - ``fmt_unload_valid``
     - in
     - 8
     - core
     - bit ``k``: an unload word for slice ``k`` in this clock
   * - ``apb_clk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low, at least 4 clocks
   * - ``apb_paddr``
     - in
     - 16
     - apb
     - byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb
     - byte strobes; a write is performed only with all four high
   * - ``apb_pprot``
     - in
     - 3
     - apb
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - apb
     - ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - the access met the core in reset and had no effect
   * - ``test_se``
     - in
     - 1
     -
     - scan enable; 0 in functional mode
   * - ``test_si``
     - in
     - 72
     -
     - scan inputs; ``[8k+7:8k]`` slice ``k``, ``[71:64]`` top
   * - ``test_so``
     - out
     - 72
     -
     - scan outputs, as ``test_si``

Port budgets count from the mean clock arrival at the registers, with a
minimum delay of 0. North ports (``pat_``, ``fail_``, ``run_``) have 350 ps in
and out, ``fmt_unload`` and ``fmt_unload_valid`` 450 ps in, the other ``fmt_``
outputs 400 ps out, APB 4 ns in and out, and every other port, and every port
in scan shift, 40% of its clock's period.

Ingress
~~~~~~~

A word moves on lane ``k`` in each clock with ``pat_valid[k]`` high. It must be
sent against a credit that the controller holds for its stream. Lanes are
independent.

Credits start after ``pat_engine_ready`` rises, one pulse a clock on each
stream, 128 for each, and then one for each word that the engine reads out of
that FIFO. While ``pat_engine_ready`` is low, ``pat_credit`` is low and the
engine drops every word it receives. In the clock after the controller samples
``pat_engine_ready`` low it must stop sending and drop its credits. The engine
holds ``pat_engine_ready`` low for at least 16 clocks each time it falls.
``pat_engine_ready`` falls five clocks after the first clock in which
``pat_source_ready`` is low, and before the access of a ``FLUSH`` command
ends.

Formatter
~~~~~~~~~

In a clock with ``fmt_shift[k]`` high, ``fmt_load`` of slice ``k`` holds the load
data and ``fmt_se[k]`` is 1. The formatter answers each such clock with one
clock of ``fmt_unload_valid[k]`` high, in order, between 1 and 8 clocks later.
``fmt_capture`` of a slice is non-zero only in the clocks of a capture step,
and ``fmt_se`` is then 0. In clocks without a shift ``fmt_load`` keeps its
value. All eight slices show the same ``fmt_shift``, ``fmt_se`` and
``fmt_capture`` in every clock.

Fail egress
~~~~~~~~~~~

A record moves at each edge where ``fail_valid`` and ``fail_ready`` are both
high. ``fail_valid`` stays high and ``fail_data`` stays unchanged until the
record moves. Records of one slice come out in the order of their shifts.
The order between slices is free.

APB
~~~

APB4 with wait states. ``apb_pready`` ends each access after the core has
performed it. The slave starts an access in its setup phase, so
``apb_penable`` is not read. An access completes within 8 ``apb_clk`` clocks
plus 18 ``core_clk`` clocks while both clocks run. Either clock may stop
between or during accesses, and an access then completes once both run. A
read or command acts in one ``core_clk`` clock between the ``apb_clk`` edge
that ends the setup phase and ``apb_pready``, so a bit that changes in
between may read either way. An error bit is set at most four clocks after
its word at the ports. A write returns zero on
``apb_prdata``, and ``apb_pslverr`` is high only together with
``apb_pready``. A write whose strobes are not all high goes through the
handshake, changes nothing and ends without an error unless the core is in
reset. ``apb_pslverr`` is high only for an
access that met the core in reset, and such an access reads zero and writes
nothing. Addresses that no register decodes read zero and ignore writes,
without an error.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ``apb_paddr[15:12]``
     - window
   * - 0
     - top registers
   * - 1 to 8
     - slice 0 to 7, offset ``apb_paddr[11:0]``
   * - 9 to 14
     - none
   * - 15
     - broadcast: writes go to all eight slices, reads return the OR

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x5CE00001
     - 0x5CE00001
   * - 0x004
     - ``COMMAND``
     - WO
     - [0] ``START``, [1] ``FLUSH``, [2] ``CLEAR_ERRORS``; reads zero
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] busy, [1] halted, [2] all slices idle, [3] ``pat_engine_ready``,
       [4] ``pat_source_ready``, [5] ``start_ignored`` (sticky), [15:8] halt
       request of each slice
     - 0
   * - 0x00C
     - ``TEST_CYCLE``
     - RO
     - [31:0] advances performed since the last accepted start; kept
       through a flush and after the run
     - 0

``START`` acts as a pulse on ``run_start``. ``FLUSH`` starts a flush.
``CLEAR_ERRORS`` clears ``start_ignored``. Writing 1 to several bits performs
each: ``FLUSH`` then wins over ``START``.

Slice registers
~~~~~~~~~~~~~~~

Offsets are within the slice window. The broadcast window writes the same
offset in every slice.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``signature`` (1 signature mode, 0 compare mode; a run takes it
       at its start), [1] ``halt_enable``
     - 0
   * - 0x004
     - ``STATUS``
     - RO
     - [0] idle, [1] busy, [2] halt request, [3] link up, [4]
       ``err_orphan``, [5] ``err_overflow``, [6] ``err_tag``, [7]
       ``err_record_drop``; bits 4 to 7 are sticky
     - 0
   * - 0x008
     - ``LOOP``
     - RW
     - [3:0] ``first``, [11:8] ``last``, [19:16] ``end``; writes are
       ignored during a run
     - 0
   * - 0x00C
     - ``PASSES``
     - RW
     - [23:0] loop passes minus one; writes are ignored during a run
     - 0
   * - 0x010
     - ``MISR_POLY``
     - RW
     - [31:0] MISR feedback polynomial
     - 0x04C11DB7
   * - 0x014
     - ``MISR_SEED``
     - RW
     - [31:0] MISR start value
     - 0xFFFFFFFF
   * - 0x018
     - ``MISR``
     - RO
     - [31:0] signature
     - 0xFFFFFFFF
   * - 0x01C
     - ``COMMAND``
     - WO
     - [0] ``clear_sticky``, [1] ``load_seed``, [2] ``clear_errors``;
       reads zero
     - 0
   * - 0x020
     - ``STICKY_LO``
     - RO
     - [31:0] sticky fail bits of chains 31 to 0
     - 0
   * - 0x024
     - ``STICKY_HI``
     - RO
     - [31:0] sticky fail bits of chains 63 to 32
     - 0
   * - 0x028
     - ``DISABLE_LO``
     - RW
     - [31:0] compare disable of logical chains 31 to 0
     - 0
   * - 0x02C
     - ``DISABLE_HI``
     - RW
     - [31:0] compare disable of logical chains 63 to 32
     - 0
   * - 0x040 + 4i
     - ``STEP[i]``, i = 0 to 15
     - RW
     - [15:0] clocks minus one, [17:16] kind (0 shift, 1 capture, 2 and 3
       idle), [23:20] capture mask; writes are ignored during a run
     - 0
   * - 0x100 + 4c
     - ``LOAD_MAP[c]``, c = 0 to 63
     - RW
     - [5:0] offset: channel ``c`` drives logical chain ``(c + offset) mod
       64``
     - 0
   * - 0x200 + 4l
     - ``UNLOAD_MAP[l]``, l = 0 to 63
     - RW
     - [5:0] offset: logical chain ``l`` takes channel ``(l + offset) mod
       64``
     - 0

The map offsets are signed. With ``XBAR_REACH`` below 64, only the low
``log2(XBAR_REACH)`` bits are stored and used, sign-extended, so every value selects a
channel within the window centred on the channel and every value is legal.
Unused bits read zero.

A set bit of ``DISABLE_LO`` or ``DISABLE_HI`` acts as a mask bit of its
logical chain on every unload word, in both modes, as given in the
specification, section Compare and signature. Release 1.0 has no
``DISABLE`` registers, and offsets 0x028 and 0x02C read zero there and
ignore writes. ``ID`` reads the same in both releases, so software that
needs to tell them apart writes a ``DISABLE`` register and reads it back.

Writes of ``STEP``, ``LOOP`` and ``PASSES`` are ignored while a run steps
through the table, and such a write still completes without an error. At
the top's ports, with ``run_start`` high in clock ``r`` and ``E`` the first
``core_clk`` edge after the ``apb_clk`` edge at which the APB slave takes
the write (section Compare disable during a run), the write is taken into
the table when ``E`` is at most ``r - 4`` and ignored when ``E`` is at
least ``r - 2``. With ``E`` at ``r - 3`` either can happen, and every slice
does the same. After the run's last advance the table takes writes again.

Where a command and the hardware meet on one register in one clock, a fail
wins over ``clear_sticky`` and an error wins over ``clear_errors``, so no event
is lost; ``load_seed`` wins over an unload word. A slice is idle when its
sequencer is stopped, it is not flushing, its link is up, it has no halt
request and its unload pipeline is empty. It is busy while its sequencer runs
or a compare is in flight.

Compare disable during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``DISABLE_LO`` or ``DISABLE_HI`` during a run meets the unload
words of its slice, and the split is exact at the slice ports. If
``cfg_req`` of the write is high in clock ``n``, every unload word whose
``fmt_unload_valid`` is high in clock ``n`` or later is compared (or
compressed) with the new value, and every word in clock ``n - 1`` or
earlier with the old one. The slice samples the write at edge ``n + 1``,
the register takes the new value at edge ``n + 2``, and a word of clock
``m`` reaches the compare register at edge ``m + 3``. The unload clock
runs for all of these edges, because a valid word keeps its gate open.

At the top's ports the split is free within one clock. Let ``A`` be the
``apb_clk`` edge at which the APB slave takes the write, which is the edge
that ends the setup phase unless the acknowledge of the previous access is
still clearing, and let ``E`` be the first ``core_clk`` edge after ``A``.
Depending on the phase of the two clocks, the request synchronizer takes
the request at ``E`` or at ``E + 1``, and either can happen. ``cfg_req`` of
the write is then high in clock ``E + 5`` or ``E + 6`` at every slice, and
that clock is also the first of the unload words with the new value.
``fmt_unload`` goes straight from the top's ports to the slice port
registers, so these clocks hold at the top's ports as well. A broadcast
write reaches all eight slices in the same clock, so with equal formatter
round trips the first affected word of every slice belongs to the same
shift.

Slice ports
-----------

The slice is hardened once and placed eight times. Its ports, all on
``core_clk``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``ctl_rst_n``
     - in
     - 1
     - synchronous reset from the top's pipeline, active low
   * - ``lane_valid``, ``lane_stream``, ``lane_data``
     - in
     - 1, 2, 64
     - one ingress word, from the top's port registers
   * - ``lane_credit``
     - out
     - 3
     - credit pulses, bit ``s`` for stream ``s``
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 128
     - fail record, slice number bits zero
   * - ``rec_ready``
     - in
     - 1
     - registered ready of the merge node
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - one access a clock; ``cfg_addr`` is the word offset
   * - ``cfg_rdata``
     - out
     - 32
     - read data two clocks after ``cfg_req``, zero otherwise
   * - ``ctl_start``, ``ctl_flush``, ``ctl_advance``, ``ctl_source_ready``
     - in
     - 1 each
     - run start pulse, flush pulse, advance, controller ready
   * - ``ctl_ready``, ``ctl_halt_req``, ``ctl_idle``, ``ctl_busy``,
       ``ctl_link_up``
     - out
     - 1 each
     - from registers on the free clock
   * - ``fmt_load``, ``fmt_shift``, ``fmt_se``, ``fmt_capture``
     - out
     - 64, 1, 1, 4
     - to the formatter, straight to the top's ports
   * - ``fmt_unload``, ``fmt_unload_valid``
     - in
     - 64, 1
     - from the formatter, straight from the top's ports
   * - ``test_se``, ``test_si``, ``test_so``
     - in, in, out
     - 1, 8, 8
     - scan
