040: the slice with a copy of the step table, laid out from synthesis
===================================================================

The first layout of the mended sources (commit 7e20c98) ran ``make
signoff`` on a worktree with an empty ``build/``. In that commit each
sequencer took a copy of the step table, ``LOOP`` and ``PASSES`` at the run
start. The run was stopped after the slice's sign-off, while the top was
in its clock tree stage.

The slice closed, but its outline did not hold. The floorplan stage then
derived the outline from the synthesized area at 46% starting utilization,
and the copy's 388 flops grew that area::

    FLOORPLAN cell_area_um2 5151.3 sram_area_um2 1404.5
    FLOORPLAN die 84.672 x 155.520 core 82.944 x 153.360

Sign-off of the slice::

    fail die_area_um2: 13168 (at most 12476)
    SIGNOFF FAIL sce_slice (not signed off): 22 passed; failed: bench,
    coverage, mutants, gatesim, goals, record

The bench, gate-level and coverage failures come from the bench of that
commit, which still placed the compare disable's first affected word per
slice pair, and ``record`` compares with release 1.0's figures. Timing,
DRC, IR drop and the electrical checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 040 slice
     - frozen outline
   * - synthesized cell area
     - 5,151.3 um² (7,985 flops)
     - 10,635.5 um² of core beside the SRAMs
   * - starting utilization
     - 45.5% in 84.672 x 155.520 um
     - 48.4% in 82.512 x 151.200 um
   * - setup at SS, hold at FF (sign-off)
     - +37.3 ps, +8.5 ps
     -
   * - cells placed, cell area
     - 40,443, 6,231.7 um²
     -
   * - IR drop, DRC
     - 0.86%, 0
     -

Fix: the copy of the table was replaced by ignoring writes of the table,
``LOOP`` and ``PASSES`` while the sequencer runs (commit d57f177), which
needs no flops. The synthesized area fell to 4,958.2 um² (7,597 flops), a
starting utilization of 46.6% in the frozen outline, within the floorplan
check's 46% plus or minus one. The floorplan stage now sets the frozen
outline instead of deriving it, so that a later RTL change cannot move it.
