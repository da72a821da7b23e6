021: slice routed with the SRAM leaf buffers and port buffers
=============================================================

Make rebuilt the slice from its clock tree stage, which now gives each
SRAM a BUFx12 beside its clock pins and buffers ``cfg_req`` and
``fmt_unload_valid`` (run 019). The clock tree stage and global routing
gave run 019's figures::

    CTS u_packer/u_buffer_high/u_sram on clkbuf_sram_0, fed from the parent of clkbuf_leaf_227_core_clk_regs
    [INFO RSZ-0032] Inserted 4924 hold buffers.
    CTS cells 41142 area_um2 6126.3 slvt_pct 0.2
    CTS setup_wns_ps 14.5 setup_tns_ps 0.0 hold_wns_ps 11.6
    ROUTE congestion_markers 0 at_sram_pins 0
    ROUTE_GLOBAL setup_wns_ps -0.2 setup_tns_ps -0.2 hold_wns_ps -3.1
    [INFO RSZ-0032] Inserted 432 hold buffers.
    ROUTE_REPAIRED cells 41574 area_um2 6157.8 slvt_pct 0.2
    ROUTE_REPAIRED setup_wns_ps 24.7 setup_tns_ps 0.0 hold_wns_ps 14.4

First try
---------

The first try routed on ten threads while the top's trial (run 022)
routed beside it on five. Its third pass was stopped by the kernel when
the top's sign-off and flat timing started next to it::

    Completing 80% with 816 violations.
    Killed
    Out of memory: Killed process 27432 (openroad.bin) total-vm:19024812kB, anon-rss:18373720kB

The router held 18 GB, and the four flat-timing sessions and the
sign-off's tools took the rest of the 48 GB. Nothing of the try was kept.
The slice's router now has fourteen threads and runs with no large job
beside it, since it is the longest stage of the flow.

Second try
----------

Detailed routing on fourteen threads took 2 h 25 min, with the top's
sign-off deck (four KLayout processes) beside its first three passes, and
reached no violation in its ninth and last pass:

.. list-table::
   :header-rows: 1

   * - after each pass
     - run 013 (ten threads)
     - run 021 (fourteen threads)
   * - 1
     - 6,680
     - 10,647
   * - 2
     - 961
     - 1,207
   * - 3
     - 634
     - 881
   * - 4
     - 63
     - 49
   * - 5
     - 24
     - 11
   * - 6
     - 19
     - 4
   * - 7
     - 4
     - 2
   * - 8
     - 4
     - 2
   * - 9
     - 0
     - 0

The first pass's violations are mostly on M2 and M3 (2,231 and 1,498
rechecks, 2,457 end-of-line keep-outs on M2), spread over the core. Report
lines after routing::

    ROUTE drc_violations 0
    ROUTE cells 41574 area_um2 6157.8 slvt_pct 0.2
    ROUTE setup_wns_ps 35.5 setup_tns_ps 0.0 hold_wns_ps 9.3
    ECO_BEFORE route_violations 0
    ECO nothing to repair
    FINAL setup_wns_ps 35.5 setup_tns_ps 0.0 hold_wns_ps 9.3

The views were written again from the final database, one corner a
session. The LEF abstract is the same file byte for byte as run 013's,
since the pins and the blocked layers did not change, so the top's
floorplan and routing stay valid. The Liberty views change, and make
builds the top again on them (run 023, stopped at its routing stage).

Sign-off of the routed slice
----------------------------

A whole ``signoff run`` on the final stage (no ECO change yet) passed 26
checks and failed one::

    FAIL  electrical   12 of 13 items passed, 268 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_addr[1]
    SIGNOFF FAIL sce_slice (not signed off): 26 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 021
   * - clock slew at TT
     - 82.3 ps (37 pins over 60 ps)
     - 26.6 ps (0 pins over)
   * - ports without a buffer
     - cfg_req, fmt_unload_valid
     - cfg_addr[1]
   * - setup at SS, func
     - +39.2 ps
     - +35.5 ps
   * - hold at FF
     - +10.2 ps
     - +9.6 ps
   * - static drop VDD / VSS
     - 0.33% / 0.33%
     - 0.84% / 0.78%
   * - worst slew at SS
     - under 0.32 ns
     - 0.3057 ns (0 pins over)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - mutants, all / control
     - 93.3% / 95%
     - 93.3% / 95%

Both fixes of the clock tree stage worked. In run 013, ``cfg_addr[1]``
met a hold buffer, which the check counts as a port buffer, and in this run
hold repair left it on its flop. Nothing in the flow buffered the slice's
inputs on purpose, so the ECO stage now gives a BUFx2 at its pin to every
input but the clock and the scan enable that meets any cell other than a
buffer. The drop rose to 0.84% at the new SRAM leaf buffers (worst at
``clkbuf_sram_2``), which draw their current beside the SRAM columns, and
stays under the slice's 1% share.

ECO
---

The ECO stage with that check found the one input and, with its 10 ps
hold margin, two hold endpoints::

    ECO_BEFORE route_violations 0
    ECO_BEFORE unbuffered_inputs 1 {cfg_addr[1]}
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO rerouting 6 nets

Its first two routing passes (18 and 20 minutes on fourteen threads)
left::

    [INFO DRT-0199]   Number of violations = 692.
    Viol/Layer          M1     M2     M3     V3     V4     M5
    Metal Spacing      282    388      3      0      0      0
    [INFO DRT-0199]   Number of violations = 671.
    Viol/Layer          M1     M2     M3
    Metal Spacing      282    388      1

The stage was stopped in its third pass, because it did not converge. The
run 017 ECO showed the same pattern (258 and 403 spacing violations on M1
and M2 after its first pass, 255 and 385 after its second), although that
ECO changed other cells and nets. Routing has no wire on M1, so the M1
violations lie between shapes that the router does not draw, and the
router cannot remove them by rerouting. A detailed-routing pass on run 021's routed database with no change at
all (read the database, set the routing layers, ``detailed_route
-droute_end_iter 1``) gave the same count::

    [INFO DRT-0199]   Number of violations = 671.
    Viol/Layer          M1     M2     M3
    Metal Spacing      282    388      1

So the violations come from routing a routed database again, not from the
ECO's edits. The routing stage ended at 0, and the sign-off's routing check
and DRC deck found none on the same layout, so the router reads some shapes
of the stored database differently from how it drew them. Which shapes has
not been found yet. Until it is, an ECO stage that reroutes on this
database cannot reach 0, and an input without a buffer has to be buffered
in the clock tree stage, before routing.

The slice's final database, views and sign-off above are therefore those
before the ECO, and ``cfg_addr[1]`` is still without a buffer.
