029: slice routed on the new chains, and an ECO that reroutes it
================================================================

Cause of the ECO's spacing markers
----------------------------------

Any detailed routing on the stored routed slice started at 671 Metal
Spacing markers on M1 and M2 (runs 021), which the router never removed,
so the slice's ECO stage could not reroute. The clock tree builder puts
the top nets of its trees on a non-default rule of default width and
double spacing. When the router draws such a net it tapers it to the
default rule at each pin, but when it reads a routed database back it
ignores the taper and checks double spacing on every shape of the net,
including the pin vias and stubs drawn at default spacing. On a database
that already has wires, its first three passes only route nets without
wires and never rip a stored net up, so the markers stay through every pass
that the stage ran. The current slice has 336 nets on that rule, with 891
pins.

The cause was found on the example design that OpenROAD-flow-scripts
ships for ASAP7 (``gcd``), routed by that flow in a scratch folder outside
the project. A routing pass with no
change on its routed database gave four markers, all Metal Spacing on M1
at the pin vias of the one clock net on the rule::

    violation type: Metal Spacing
    	srcs: inst:clkbuf_2_3__f_clk net:clknet_0_clk
    	bbox = (5.8720, 5.1750) - (5.8860, 5.1930) on Layer M1

With the rule removed from that net, the same pass gave none. With the
rule put on 151 nets (every clock net and every third signal net) and the
slice's route settings, the routed database gave 421 markers on a pass
with no change (M1 270, M2 151), all on nets with the rule, with M2 gaps
of 18 to 27 nm against the rule's 36 nm. The layer range, the via-in-pin
settings, pin access, fillers and the order of writing and extraction made
no difference.

Fix
---

While the ECO stage routes, every net that keeps its wires has no rule,
and it gets the rule back afterwards (and before the stage's fallback that
reroutes every net). The widths of every rule are the default ones, so no
shape changes. Wires that the ECO routes again keep default spacing, not
double spacing, from the clock nets that keep theirs. On the test design a
pass with no change then gave no marker in 6 s, and an edit of 28 nets
converged in three passes (12, 4, 0). The top's ECO stage takes the same
step.

Trial on the routed slice
-------------------------

The slice of run 028 was routed to no violation and its ECO stage found
nothing to repair. ``make slice-eco-trial`` then runs the same ECO stage
on that routed database with one requested change, the port buffer of
``cfg_req`` upsized from ``BUFx2`` to ``BUFx4``, into a database of its own::

    ECO input_cfg_req4985 resized to BUFx4_ASAP7_75t_R
    ECO rerouting 2 nets
    ECO 336 routed nets keep their wires without their spacing rule
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO drc_violations 0
    ECO setup_wns_ps 17.3 setup_tns_ps 0.0 hold_wns_ps 10.4

.. list-table::
   :header-rows: 1

   * - ECO rerouting of the routed slice
     - passes
     - violations
     - detailed routing time
   * - run 021 (a port buffer and three hold buffers, 6 nets)
     - 2, stopped in the third
     - 692, 671
     - 38 min for two passes
   * - this run (one resized buffer, 2 nets)
     - 2
     - 1, 0
     - 7 min 12 s

Both ran on fourteen threads. The first pass still visits the whole slice
(3 min 33 s here). The trial's database was not checked by the DRC deck,
and the ECO stage's fallback after DRT-1231 has still never run.
