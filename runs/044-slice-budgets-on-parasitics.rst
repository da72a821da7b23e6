044: the slice's ECO and final stages with the port budgets read on their parasitics
===================================================================================

Run 043's slice missed setup by 9.3 ps at sign-off (``func``, SS,
``fmt_unload_valid`` to the unload clock gate ``u_unload_gate/u_gate``),
where its own ECO stage had read +14.7 ps. The constraints count the port
budgets from the register nearest the mean clock arrival, which they pick
when they are read. The slice's stages read them at their start, before
any parasitics, and picked ``u_sequencer/cycle[16]`` (331.6 ps on the
extracted wires); the sign-off, which reads them on the extracted wires,
picked ``u_align/g_entry[13].entry[115]`` (355.4 ps). With the earlier
reference the ECO stage's hold repair also saw the input 24 ps early and
put a second hold buffer (``hold5344``, 29.5 ps) on ``fmt_unload_valid``,
in front of the gate's enable::

    0.5000    0.8554 v input external delay          (reference at 355.4 ps)
    0.0295    0.8863 v hold5344/Y (BUFx2_ASAP7_75t_R)
    0.0280    0.9143 v hold5192/Y (BUFx2_ASAP7_75t_R)
    0.0356    0.9498 v input_fmt_unload_valid5139/Y (BUFx2_ASAP7_75t_SL)
    0.1209    1.0707 v u_ctl/_199_/Y (OR5x2_ASAP7_75t_SL)
              1.0789   data arrival time
              1.0696   data required time (gate clocked at 163.9 ps)
             -0.0093   slack (VIOLATED)

Commit 9b3412b reads the constraints again on each stage's parasitics in
the slice's routing, ECO and final stages (``read_budgets``, as the top's
stages have done since run 035). Run 044 ran the ECO and final stages of
9b3412b on run 043's routed slice, in a copy of the build on a worktree of
that commit, outside make with the flow's settings (four threads, fourteen for
the ECO's router), then streamed the GDS. Its routing stage is run 043's,
which read the budgets the old way; a clean run of 9b3412b also repairs on
global routes with the new reference.

.. list-table::
   :header-rows: 1

   * - figure
     - run 043
     - run 044
   * - ECO stage before repair: setup, hold
     - +26.5 ps, +2.7 ps
     - +21.8 ps, +3.7 ps
   * - cells after the ECO stage
     - 38,461
     - 38,455
   * - hold buffers on ``fmt_unload_valid``
     - 2
     - 1
   * - sign-off setup at SS (``func``)
     - -9.3 ps
     - +18.5 ps
   * - sign-off hold at FF
     - +7.1 ps
     - +7.1 ps

``signoff run -j 6 signoff/sce_slice.toml`` on that build (its own
``--out``, 21 min, from the worktree, so ``lock`` was not applicable)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup at SS is +18.5 ps (``func``, the same path) and +5,448.6 ps
(``shift``); hold +7.1 ps at FF and +39.9 ps at SS; IR drop 0.83%; DRC 0
and router 0; 38,909 placed cells (5,982.8 um²); clock slew 27.1 ps;
51.99 mW. Mutants in the slice's draw catch 29 of 30 and 19 of 20.

This slice is a trial: its routing stage is run 043's, the top was not
built on its views, and no clean ``make signoff`` of 9b3412b has run.
