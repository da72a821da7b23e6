003: slice area rework
======================

Run 001 gave 60,638 cells for the slice against the planned 27,000. These
synthesis runs used the project's ORFS synthesis settings and the approved
cell list, in folders of their own, and changed one thing at a time.

Diagnosis
---------

- Each crossbar at reach 64 is 63 two-input selections per output, about
  2.3 cells each on the approved list: 9,350 cells.
- The alignment FIFO held 2,944 entry flops, each with a hold multiplexer
  because the list has no enable flop, and a 16:1 binary read multiplexer
  on 184 bits: 15,699 cells.
- The configuration target had the same hold multiplexers on its 144 step
  and map registers, and binary read-back trees.

Fix
---

- ``XBAR_REACH`` 32, the value within 32 to 64 nearest the plan.
- One clock gate per alignment FIFO entry and per configuration register,
  opened by its write, and one-hot AND-OR read-back in both.
- The gated registers store the complement, since the list's flop has only
  an inverted output, which saves an inverter per bit at the module port.

.. list-table::
   :header-rows: 1

   * - unit
     - run 001 (reach 64)
     - reach 32
     - gated storage
   * - alignment FIFO
     - 15,699
     - 15,699
     - 5,653 and 17 gates
   * - configuration
     - 8,400
     - 7,699
     - 3,240 and 144 gates
   * - crossbar, each
     - 9,350
     - 4,169
     - 4,169
   * - decompressor, each
     - 3,734
     - 3,713
     - 3,704
   * - sequencer
     - 3,604
     - 3,689
     - 3,690
   * - slice
     - 60,638
     - 49,602
     - about 35,200

The slice total with gated configuration registers is the sum of the unit
figures of two runs (38,496 cells with gated alignment FIFO only, less the
configuration saving of 3,430); the next full synthesis gives the exact
figure. Units that did not change move by about 80 cells from run to run.

The old and new alignment FIFO were simulated side by side for 200,000
clocks with random writes, reads, flushes and resets: 85,571 reads and no
mismatch, with the test enable at 0 only. All ten bench runs pass on the new
RTL. The slice still holds about 7,500 flops against the planned 6,500, so
it stays above the plan.
