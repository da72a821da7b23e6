034: slice views with derates and pin slews, top balanced to the slices' mean
=============================================================================

The model check of run 032 found the slice's Liberty model optimistic
against flat timing: 86 ps of setup at SS on the ``ctl_`` inputs, 69 ps on
``cfg_``, 66 ps on ``rec_ready``, and up to 16 ps of hold at FF. It had
three causes. ``write_timing_model`` times the arcs without the derates,
and the top does not derate a check. The arcs were written with ideal
edges at the pins, while the top drove 321 of the 1,528 slice inputs slower
than 100 ps (``ctl_rst_n`` 458 ps, ``test_se`` 6.7 ns). And the top's
registers were balanced to the slices' latest register instead of their
mean, so the mean arrival that the port budgets count from lay 19 ps later
with the model than flat.

Fix
---

- The views stage (``flow/sce_slice/views.tcl``) writes the model, then
  measures every setup and hold constraint again in the same session, with
  the slice's derates, at four pin slews (10, 60, 160 and 320 ps). It
  times each input from the clock edge at the port without uncertainty, so
  the constraint is the period less the setup slack, or minus the hold
  slack. The scalar constraints become tables over the constrained pin's
  slew, and every timed input gets ``max_transition`` 320 ps.
- The clock pin is timed at the H-tree leaf's slew (28, 21 and 16 ps).
- Clock-to-output tables stay nominal, since the top derates delay arcs,
  and are moved to the latest path in the SS and TT views and the earliest
  in the FF view.
- The library comment carries the mean clock arrival at the slice's
  registers (296.3 ps at SS). The top's tree stage balances each tap's
  registers to the slice pin plus that mean, and trims the last two delay
  buffers to the nearest size and flavor.
- ``scripts/model_check.sh`` fails when the model reads more than 5 ps over
  flat timing at SS setup or FF hold on any group of slice ports.

The views take under a minute per corner (pin slacks are read from the
ports after one timing update per slew).

Model against flat on run 032's top
-----------------------------------

The new views were written from the routed slice of runs 028 to 033 and
timed in run 032's routed top, against the flat sessions of run 032's model
check. The ports that meet the top's registers agree within 2 ps at SS
setup and FF hold (``ctl_`` -1.0, ``cfg_`` -1.0, ``rec_ready`` -0.8,
``lane_`` +0.6 ps at SS setup; ``cfg_`` +0.9, ``lane_`` +1.8 ps at FF hold).
The formatter and scan ports keep that top's reference shift. The check
fails on run 032's own views, with 33 rows over the tolerance.

Trial tops
----------

Both trials ran by hand from run 032's scan database with the stage
scripts, on four threads, beside the clean run 033.

The first trial put RVT delay buffers (``BUFx4_ASAP7_75t_R``) in front of
the taps. The taps ended within 3 ps of their target at SS, but at FF the
top's registers came about 18 ps before the slices', since an RVT buffer's
delay at FF is 54% of its delay at SS against 62% for the slice's own tree.
The ECO stage's worst hold path at FF starts from a reference register at
275.1 ps (early), against 292.8 ps for the flat reference of run 032::

      0.5  275.1 ^ u_cfg_bus/return_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  275.1 v input external delay
    119.6  296.6   library hold time
          -10.3   slack (VIOLATED)

Clock tree repair then needed 3,847 hold buffers and stopped at +7.4 ps of
hold. That trial was stopped during its ECO stage. The second trial uses
SLVT delay buffers (64%), kept as the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 032
     - RVT taps
     - SLVT taps
   * - taps at CTS, against their target (ps)
     - -15 to +16
     - -1 to +3
     - -1 to +2
   * - hold buffers after CTS
     - 2,703
     - 3,847
     - 3,223
   * - CTS setup, hold (ps)
     - +13.6, +15.0
     - +10.8, +7.4
     - +10.9, +15.1
   * - global route after repair, setup and hold (ps)
     - +13.1, +15.4
     - +10.3, +14.5
     - +10.3, +16.9
   * - final setup, hold (flow, ps)
     - +12.4, +10.3
     - not reached
     - -1.9, +10.4
   * - cells, final
     - 19,613
     - not reached
     - 20,314

The second trial's final layout is ``runs/034-top-final-trial.png``. Its
final top misses setup by 1.9 ps in the flow's own
session, at ``fmt_unload_valid[0]`` into slice 0. Its slice clock pins lie
over 228.6 to 250.8 ps at SS, and its trunk has 20.0 um on M4 and 12.4 um
on M5, so it too left M6 in places.

Model against flat on the trial top
-----------------------------------

``model_check.sh`` on the second trial's final netlist and SPEF::

    flat func SS setup_wns_ps 13.5 hold_wns_ps 29.9 ... reference {{u_merge_pair_1/west_ready$_SDFF_PP0_/CLK} 462.2 527.8}
    flat func FF setup_wns_ps 210.9 hold_wns_ps 5.8 ... reference {{u_slice_1/u_compare/misr[11]$_SDFFE_PP1P_/CLK} 301.8 347.4}
    flat shift FF setup_wns_ps 792.5 hold_wns_ps -0.2 ... reference {{u_slice_7/u_stream_mask/u_decompressor/queue_word[0][45]$_DFFE_PP_/CLK} 295.8 337.5}
    model func SS setup_wns_ps 10.4 hold_wns_ps 29.4 ... reference {{u_merge_quarter_0/skid_data[76]$_DFFE_PP_/CLK} 468.7 535.2}
    model func FF setup_wns_ps 215.1 hold_wns_ps 2.9 ... reference {{u_merge_pair_1/out_data[103]$_DFFE_PP_/CLK} 303.0 344.6}
    OPTIMISTIC shift SS fmt_load output setup: 12.3 ps over flat
    MODEL CHECK FAIL: the slice model reads more than 5 ps of slack over flat timing at SS setup or FF hold

In ``func`` every group agrees within 4.1 ps at SS setup and within 1.7 ps
at FF hold (worst slice), so the views are right where the reference is
the same. The references still differ after routing. In ``func`` the
model's reference lies 7.4 ps after the flat one at SS (535.2 against
527.8 ps late) and within 3 ps of it at FF. In ``shift``, where flat timing
takes other registers as the mean, the model's lies 18.2 ps after it at SS
(against 517.0 ps) and 7.1 ps at FF (against 337.5 ps). The ``fmt_load``
outputs' setup in ``shift`` reads 12.3 ps over flat for that.

Flat timing of the trial also finds hold at FF in ``shift`` at -0.2 ps, on
a path that is not at a slice port, while the model session reads +2.9 ps.
It was not traced. Paths from the top's ports into its own registers count
from the same reference, so the 7 ps shift at FF in ``shift`` can hide a
hold miss of that size there.

Not done
--------

- The balance is made on placement parasitics at the clock tree stage and
  moves by up to 7 ps after routing in ``func``. A trim of the delay buffers on the
  routed top (in the ECO stage, on extracted parasitics) is the next fix.
- The -0.2 ps flat hold path at FF in ``shift`` and the 1.9 ps setup miss
  at ``fmt_unload_valid`` in the trial have not been fixed. Neither trial
  ran the sign-off.
- The SS hold and FF setup rows through the slice's outputs stay
  optimistic (up to 17.4 ps and 18.1 ps on the trial), since one table per
  arc serves one check. Flat timing has wide margins there.
