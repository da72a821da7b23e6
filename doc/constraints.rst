Constraints
===========

Each level has one SDC for each mode, in ``constraints/``. The SDC is in ps
and fF, the units of the ASAP7 Liberty. The flow and sign-off read the same
files.

.. list-table::
   :header-rows: 1

   * - level
     - ``func``
     - ``shift``
   * - ``sce_slice``
     - ``sce_slice_func.sdc``
     - ``sce_slice_shift.sdc``
   * - ``sce_top``
     - ``sce_top_func.sdc``
     - ``sce_top_shift.sdc``

Clocks and variation
--------------------

``core_clk`` is 1000 ps in ``func`` and 10000 ps in ``shift``. ``apb_clk`` is
10000 ps in both. Every clock has 30 ps of setup and 8 ps of hold
uncertainty. Cell and net delays are derated by 5% early and late. The SRAM
(``fakeregfile_128x64``) has a typical view only, so its cell delays get 10%
instead.

The mode is set by case analysis on ``test_se`` alone: 0 in ``func`` and 1 in
``shift``. The resets are never held by case analysis, so their paths are
timed in both modes.

Inputs, clocks included, are driven by ``BUFx4_ASAP7_75t_R``, and every output
drives 10 fF.

The flow must read the ``func`` SDC with ``SCE_SCAN_FREE`` set in the
environment, which leaves ``test_se`` free. Repair then also sees the shift
paths, so the scan chains get their hold buffers in the same pass. The
slice's timing model must be written with ``SCE_TIMING_MODEL`` set as well,
which leaves out the input driver, because ``write_timing_model`` would
otherwise add the driver's delay to every arc. Sign-off reads the files with
neither set.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its
level. The SDC gets the reference from ``at_mean_arrival`` (the sign-off
command's ``sdc.tcl``), which gives the bare clock before the tree is built
and a reference pin after it. The flow must therefore read the SDC again
after clock tree synthesis. The minimum delay is 0 on every port.

The top takes its budgets from the interface specification:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` in / out (ps)
     - ``shift`` in / out (ps)
   * - ``pat_``, ``fail_``, ``run_``
     - ``core_clk``
     - 350 / 350
     - 4000 / 4000
   * - ``fmt_unload``, ``fmt_unload_valid``
     - ``core_clk``
     - 450 /
     - 4000 /
   * - ``fmt_load``, ``fmt_shift``, ``fmt_se``, ``fmt_capture``
     - ``core_clk``
     - / 400
     - / 4000
   * - ``apb_`` (APB4)
     - ``apb_clk``
     - 4000 / 4000
     - 4000 / 4000
   * - ``test_si``, ``test_so`` chains 0 to 70
     - ``core_clk``
     - 400 / 400
     - 4000 / 4000
   * - ``test_si``, ``test_so`` chain 71
     - ``apb_clk``
     - 4000 / 4000
     - 4000 / 4000

Slice budgets
-------------

The slice budgets are our own split of one ``core_clk`` period between the
top and the slice. The input or output delay of a slice port is the top's
share: the top's register, its wire to the slice pin and any logic on the
way. The slice keeps the rest, less 30 ps of uncertainty.

We sized the top's share from the SS RVT Liberty. A ``DFFHQNx2`` has about
80 ps from clock to output, and a repeater stage (``BUFx8`` driving about
115 um of M5 to M7) about 70 ps, wire resistance included. The shares below
add 5% for the derate and leave room for a register that does not sit
exactly above its pins.

.. list-table::
   :header-rows: 1

   * - slice ports
     - top end
     - distance
     - top's estimate (ps)
     - budget (ps)
     - slice keeps (ps)
   * - ``lane_``
     - lane port and credit registers in the spine above the slice
     - 30 um
     - 130
     - 300
     - 670
   * - ``cfg_``, ``rec_``
     - configuration stage and merge node at the slice pair
     - 100 um
     - 230
     - 400
     - 570
   * - ``ctl_`` (``ctl_rst_n`` included)
     - run control, advance and reset registers at the centre, with the
       AND of the ready flags and the OR of the halt requests
     - 360 um
     - 350
     - 650
     - 320
   * - ``fmt_unload``, ``fmt_unload_valid``
     - top port, 450 ps, and its buffer in the south band
     - 4 um
     - 500
     - 500
     - 470
   * - ``fmt_load``, ``fmt_shift``, ``fmt_se``, ``fmt_capture``
     - top port, 400 ps, and its buffer in the south band
     - 4 um
     - 450
     - 450
     - 520
   * - ``test_si``, ``test_so``
     - top port, 400 ps, and its buffer
     - 4 um
     - 450
     - 450
     - 520

The ``ctl_`` budget is the tightest for the slice, so the halt path
registers (``ctl_halt_req``, ``ctl_ready`` and the ``ctl_advance`` input
register) must be placed next to the north pins. In ``shift`` the ports
toward the top's registers get 40% of the period (4000 ps), and the ports
that go straight to the top's ports get the top's 4000 ps plus 50 ps for its
port buffers.

The sign-off command does not check that the two levels' budgets add up. The
flat timing script does, by timing both netlists together.

Crossings and resets
--------------------

The only crossings between ``core_clk`` and ``apb_clk`` are the APB handshake
(request, acknowledge and the held address, write data and read data), the
reset synchronizers and the core reset status that the APB side reads. Every
path between the two clocks is bounded by ``set_max_delay 1000
-ignore_clock_latency`` in both directions, with ``set_false_path -hold``.
One ``core_clk`` period is far less than the two synchronizer stages that
the far side waits, so the held data has settled before the synchronized
flag is used. The clocks are not put in groups, because that would remove
the bound.

Both reset pins are asynchronous and enter two-flop synchronizers. They
have a zero input delay only to give the path a start, and the same bound of
1000 ps up to the first stage, without a hold check. The scan chains never
cross, because each clock has its own.

The slice has one clock and no crossing. ``ctl_rst_n`` comes from the top's
reset pipeline on ``core_clk`` and is timed like any other input.
