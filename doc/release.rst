Release 1.0
===========

Release 1.0 of the SCE engine is the hardened top ``sce_top`` with eight
copies of the hardened slice ``sce_slice``, on ASAP7 at 1.0 GHz, built only
from the approved cell list. It is released from run 036, the one
``make signoff`` of commit 0a12e08 from a clean checkout with an empty
``build/``, which gave SIGNOFF PASS at both levels. The tag ``v1.0`` is on
the commit that carries these notes. Between 0a12e08 and that commit only
the documents, the run records (``runs/``, with ``runs/signoff.csv``, whose
figures the sign-off's ``record`` check compares) and the model check's
scripts (``scripts/model_check.sh`` and ``scripts/model_check.tcl``)
changed. None of the RTL, constraints, flow stages, sign-off configuration
or the scripts that ``make signoff`` and ``make handoff`` run changed, so
the release commit has the flow inputs of 0a12e08.

Signing-off run
---------------

Run 036 (its record in ``runs/``: make signoff from a clean checkout,
both levels signed off) ran ``make signoff
SIGNOFF_RECORD=--record`` on a fresh clone of 0a12e08 in 4 h 24 min, with
other work on up to six threads beside it. Every part passed: both levels'
sign-off, scan shift through the slice's 8 chains and the top's 72 chains,
flat timing of both netlists with their SPEF, four-state reset, the
floorplan check, the off-list reports and the Vt-mix reports.

The release runs, ``signoff run --release``, ran from the project's
checkout on run 036's build, with ``runs/signoff.csv`` holding run 036's
figures, so that ``lock`` compares the locked limits and ``record``
compares the figures with those of run 036.

.. list-table::
   :header-rows: 1

   * - level
     - release verdict
     - checks
     - time
   * - ``sce_slice``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 1,604 s
   * - ``sce_top``
     - SIGNOFF PASS
     - 30 passed (``levels`` and ``goals`` included); not applicable: frozen, antenna, rebuilt, faults
     - 2,973 s

``antenna`` is not applicable because the kit has no antenna rules;
``frozen``, ``rebuilt`` and ``faults`` because the configuration lists
none; ``levels`` at the slice because the slice holds no hardened block.
At the top, ``levels`` reads the slice's release report, which says PASS;
``goals`` holds the shift rate, the halt time and the outline; and
``record`` compares 16 figures with run 036's, each within its tolerance.
The top's release run took 49 min 33 s on twelve threads with nothing
beside it; its DRC check took 2,957 s, with the other checks beside it.

Figures of run 036
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sce_slice``
     - ``sce_top``
   * - setup at SS, ``func``
     - +11.9 ps
     - +3.8 ps (on the slice's model)
   * - setup at SS, ``shift``
     - +5,443.2 ps
     - +596.8 ps
   * - hold at FF, both modes
     - +10.4 ps
     - +10.5 ps
   * - hold at SS
     - +42.9 ps
     - +30.4 ps
   * - flat timing of both netlists
     - setup +4.1 ps at SS; hold +10.4 ps (``func``) and +7.9 ps (``shift``) at FF
     -
   * - static IR drop, worst rail
     - 0.82% (limit 1%)
     - 0.70% (limit 1%)
   * - DRC deck
     - 0 on 36 of 144 windows
     - 0 on 256 of 1,278 windows
   * - router violations
     - 0
     - 0
   * - clock slew
     - 27.0 ps
     - 26.1 ps
   * - cells placed, cell area
     - 38,674, 5,933.2 um²
     - 20,391, 2,597.4 um²
   * - off the approved list, SLVT share
     - 0, 0.2%
     - 0, 0.1%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 18 of 20

The model check (``scripts/model_check.sh``) on run 036's build passes: at
SS setup and FF hold the slice's Liberty agrees with flat timing within
4.4 ps on every group of slice ports. The integration notes
(:doc:`integration`, section Slice timing model against flat timing) give
its table.

Contents
--------

``make handoff HANDOFF_RUN=run036`` wrote the hand-off of run 036's build
into ``build/handoff/`` in 4 min 25 s: 25 files and a manifest, 458,210,392
bytes in all, each file named with its level, kind, run, commit (0a12e08),
size and SHA-256. None of these files is committed; ``make signoff`` and
then ``make handoff`` rebuild them.

.. list-table::
   :header-rows: 1

   * - level
     - files
     - bytes
   * - ``sce_slice``
     - ``sce_slice.gds``, ``sce_slice.lef``, ``sce_slice_SS.lib``,
       ``sce_slice_TT.lib``, ``sce_slice_FF.lib``, ``sce_slice.v``,
       ``sce_slice_pg.v``, ``sce_slice.spef``, ``sce_slice_func.sdc``,
       ``sce_slice_shift.sdc``, ``sce_slice_offlist.rpt``,
       ``sce_slice_vt_mix.rpt`` (12)
     - 174,174,575
   * - ``sce_top``
     - ``sce_top.gds`` (the slice merged), ``sce_top.lef``,
       ``sce_top_SS.lib``, ``sce_top_FF.lib``, ``sce_top.v``,
       ``sce_top_pg.v``, ``sce_top.spef``, ``sce_top_func.sdc``,
       ``sce_top_shift.sdc``, ``sce_top_offlist.rpt``,
       ``sce_top_vt_mix.rpt`` (11)
     - 284,024,272
   * - both
     - ``approved_cells.txt`` and the script that writes it,
       ``celllist.tcl`` (2)
     - 11,545

The netlists with supply pins connect VDD and VSS on 199,387 slice and
684,159 top instances. The integration notes (:doc:`integration`) give the
outline, pins, power, clocks, port budgets, resets, the handshakes and the
scan chains.

Known limitations
-----------------

- The SRAM ``fakeregfile_128x64`` has a typical timing view only, derated
  by 10%, and no layout in the kit. Its cell is empty in both GDS files, and
  DRC and LVS take it as its LEF pins.
- The DRC deck checks a sample of windows (36 of 144 in the slice, 256 of
  1,278 in the top). LVS traces metal and vias to the cell pins and
  extracts no devices, because the kit has no LVS deck. The kit has no
  antenna rules.
- The kit has one set of extraction rules, so each level has one SPEF,
  read at every timing corner.
- The Liberty views list the supply pins as plain inputs (no ``pg_pin``
  groups). The top's timing model is written at SS and FF, the slice's at
  SS, TT and FF.
- Slack at the top rests on the slice's timing model. SS hold and FF setup
  through the slice's outputs read up to 21.7 ps more slack on the model
  than on flat timing, because one table per arc serves one of the two
  checks; flat timing passes those checks by +98.7 ps and +458.8 ps
  (run 036).
- The chip must drive the inputs at least as strongly as a
  ``BUFx4_ASAP7_75t_R``, load the outputs with at most 10 fF, hold
  ``test_se`` steady within a mode, and clock its registers that talk to
  the engine near the reference arrival (about 502 ps after the
  ``core_clk`` pin at SS, run 036).

Open items
----------

- The top's setup margin is small: +3.8 ps at ``fmt_unload_valid[0]`` and
  flat +4.1 ps on the same inputs (run 036). Slices 0 and 1's clock pins
  arrive about 20 ps before the others after routing, and the tap balance
  has no trim on the routed top.
- The top's sign-off counts its port budgets from a reference among the
  top's registers only, 7 ps (``func``) and 17 ps (``shift``) after flat
  timing's at SS (run 035). Flat timing in ``make signoff`` covers those
  ports.
- The slice's stages read their constraints before their parasitics (the
  top's were changed in run 035). The slice passes and was not rebuilt.
- Hold at FF is near 10 ps at both levels, and +7.9 ps across the boundary
  in ``shift`` (run 036).
- The slice's setup repair on global routes stops at +6.0 ps, short of its
  10 ps margin (runs 028 to 036).
- The ECO stage's fallback after DRT-1231 has never run.
- The four-state simulation covers the RTL, not a netlist.
- The routing stage's gate and two of the re-stitching stage's checks have
  not been seen to fail (:doc:`checks`).
- Three mutants survive; each changes nothing the specification states
  (:doc:`checks`, section Surviving mutants).
