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

Trial 3
-------

Fixes: every net of the clock network (traced from the clock port through
buffers, inverters and the clock gates' clock pins) keeps its wires, but for
the parent that the new leaf buffer joins; each chain enters its new flops
through two ``BUFx2`` hold buffers.
