037: change 1.1 on the 1.0 final slice
======================================

The change stage (``eco/slice_change.tcl``, ``make eco-slice``) ran three
times on the 1.0 final slice, which ``make`` rebuilt from commit 4c1e9f6 on
a new machine in this run: the slice's final stage gave the figures of run
036 again (setup +17.5 ps and hold +10.4 ps in the stage's session, 38,220
cells), and so did the top's (setup +3.7 ps, hold +9.7 ps, 20,391 cells,
2,597.4 um²). Each trial routed on six threads beside the top's flow.

What the stage does
-------------------

It finds its objects by name in the 1.0 database and adds, per slice:

.. list-table::
   :header-rows: 1

   * - cells
     - what for
   * - 64 ``SDFHx1``, 2 ``ICGx1``
     - ``g_disable[0..1].disable_inverted``, named as synthesis names the
       patched RTL's registers, each word behind its own clock gate
   * - 1 ``BUFx8`` leaf, 2 ``BUFx12`` roots
     - the 1.0 gate tree's leaf cell on the parent of the leaf that feeds
       the nearest configuration gate, and a root buffer per gated clock as
       in 1.0
   * - 32 ``OR2``
     - the register data, ``~access_data | reset``
   * - 14 gates
     - the decode of control words 10 and 11 from the access register
   * - 64 ``OR2``
     - one on each load of the mask head in the compare, ``mask | disable``
       (every load takes the true mask: 64 loads, no inverted one)
   * - 32 ``AO22``, 32 ``OR2``
     - the read-back, ORed into the D input of each ``cfg_rdata`` flop
   * - 1 ``INVx3``, 1 ``BUFx4``
     - reset and scan enable for the new loads, on the 1.0 net of each tree
       nearest the new cells
   * - 16 ``BUFx2`` (third trial)
     - two hold buffers at each chain's entry into its new flops

Each chain takes eight of the new flops between its two neighbouring flops
nearest them, so every chain grows from 941 or 942 to 949 or 950 flops.
Each new cell takes the nearest run of filler cells wide enough for it, and
only the fillers under it go. The sites left at the ends of the run get new
fillers.

Trial 1: DRT-1231
-----------------

The first trial rerouted the 402 nets on new cells and stopped in the
router's third pass::

    [INFO DRT-0199]   Number of violations = 2054.
    [INFO DRT-0199]   Number of violations = 310.
    [ERROR DRT-1231] Pin u_align/g_entry\[11\].entry\[142\]$_DFF_P_/SI does not have access point
    ECO routing every signal net again after DRT-1231

The new cells sit on sites that 1.0 wires pass over, so the router has to
rip up 1.0 nets, and it has access points only for the pins of the nets it
was asked to route. The fallback (every signal net routed again) started,
which is the first time it ran. It was stopped: at six threads it would
have routed the whole slice again for about two hours and moved every 1.0
clock wire.

Trial 2: neighbours rerouted, clock network moved
-------------------------------------------------

The second trial also rerouted the signal nets of every 1.0 cell within
3 um of a new cell (5,944 cells, 7,022 nets in all) and converged with no
violation in its fifth pass::

    Number of violations = 6382, 418, 214, 7, 0
    ECO setup_wns_ps 5.2 setup_tns_ps 0.0 hold_wns_ps -3.1
    ECO clock_arrival_change_ps late 27.13 early 13.05 worst u_cfg/g_step[9].step_inverted[14]$_DFF_P_/CLK

Two faults showed:

- Every 1.0 register's clock moved by more than 5 ps, and 2,033 of 7,695 by
  more than 20 ps. The ``core_clk`` port's net was among the rerouted nets
  (it has no routing rule and the database does not mark it as a clock):
  its load went from 17.2 fF to 21.5 fF and the clock entered 6.5 ps later
  at SS. Nets of the gate tree near the new cells were rerouted too.
- Hold -3.1 ps at FF on the scan inputs of the first new flop of four
  chains. The new gated clocks arrive 48 ps after the 1.0 flop before them,
  where repair on placement estimates had seen less.

Trials 3 and 4
--------------

Trial 3 repaired hold with a 25 ps margin instead of 10 ps. The resizer
then tried to buffer 1.0 endpoints through the reconnected mask nets and
stopped::

    [INFO RSZ-0046] Found 2285 endpoints with hold violations.
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_align/head_inverted\[110\]$_DFF_P_/QN'.

Trial 4 keeps the 10 ps margin and enters each chain's new flops through
two ``BUFx2`` hold buffers. Every net of the clock network (1,464 nets,
traced from the clock port through buffers, inverters and the clock gates'
clock pins) keeps its wires, but for the parent that the new leaf buffer
joins. A first start of it stopped on a clock buffer whose output has no net, before
routing, and the trace now skips such a net. The router converged in its
fifth pass (6,710, 412, 295, 13, 0 violations) on 7,389 rerouted nets.

.. list-table::
   :header-rows: 1

   * - figure (stage sessions, SS setup, FF hold)
     - 1.0 final slice
     - trial 2
     - trial 4
   * - cells added (new logic, clock and repair)
     -
     - 251
     - 263
   * - 1.0 cells moved or resized, removed
     -
     - 0, 0
     - 0, 0
   * - fillers removed, added
     -
     - 1,550, 154
     - 1,586, 165
   * - nets rerouted
     -
     - 7,022
     - 7,389
   * - router violations
     - 0
     - 0
     - 0
   * - setup WNS, ``func``
     - +17.5 ps
     - +5.2 ps
     - +9.4 ps
   * - hold WNS, ``func``
     - +10.4 ps
     - -3.1 ps
     - -2.7 ps
   * - setup and hold WNS, ``shift``
     -
     - +5.2, +10.4 ps
     - +14.1, +10.4 ps
   * - largest 1.0 clock arrival change (late, early)
     -
     - 27.1, 13.1 ps
     - 25.1, 12.8 ps
   * - chains (longest)
     - 941 or 942 (942)
     - 949 or 950 (950)
     - 949 or 950 (950)

The largest clock change stays at the step registers of ``g_step[9]``
(25.1 ps late at SS). The clock port's net now keeps its wires, so the
change comes from the parent net of the new leaf, ``delaynet_2_core_clk``,
which feeds the gate tree of the configuration block and was routed again
with its new load. This misses the change's 2 ps target, and the next trial
needs a parent whose subtree holds no 1.0 register, or a branch added to
the parent without rerouting it. IR drop was not measured by the stage.

Sign-off of trial 4
-------------------

``signoff run -j 7 signoff/sce_slice_eco.toml`` (1,011 s) gives SIGNOFF
FAIL. It passes lock, size, design, placement, electrical, corners, grid,
LVS, exceptions, clocks, constrained, SDC, macros, routing, coverage, bench,
DRC and mutants::

    ERROR equiv        0 of 1 items passed, 61 s
            error run: yosys exited with 1: .../layout/final.v:80115: ERROR: Cannot add cell `\u_cfg/change_data_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 146 s
            fail SS: 189 of 38653 loaded nets have no or partial parasitics (unrouted or open?): u_cfg/change_high_zero, ...
    FAIL  slack        34 of 36 items passed, 149 s
            fail hold/func/FF: -0.005572 ns (at least 0), u_cfg/access_data[14]$_DFF_P_/QN to u_cfg/g_disable[0].disable_inverted[14]$_DFF_P_/D

- The stage names each new net after the cell that drives it, and a Verilog
  netlist cannot hold a wire and a cell of one name. Every check that reads
  the final netlist (equiv, rtl, structure, crossings, gatesim, frozen,
  power, IR) stopped there, and the goals found no frozen figures. The
  nets need names of their own.
- 189 new nets have no or partial parasitics. Whether this is the same
  name clash in the SPEF or nets that the router left unrouted is not yet
  known. The stage must fail on a new net without wires.
- Hold misses at 7 endpoints by up to 5.6 ps, from ``access_data`` to the
  new flops, whose clocks arrive about 50 ps after the access register's
  leaf. The repair before routing saw less; a repair on the extracted
  parasitics after routing is needed.
- ``record`` has no row for ``sce_slice_eco`` until a run with
  ``--record``.

The own scan shift check on the changed slice stopped on the same clash
(Verilator: "Instance has the same name as variable:
'u_cfg/change_read_next_16'"), so the chain growth check has not run on
it. The changed slice's views were written. Not run in this record: the
top's 1.1 sign-off, flat timing, four-state on the patched RTL and the
model check on the changed slice. The
stage reads the constraints after its parasitics but does not read the
parasitics again after them, as the top's stages do.
