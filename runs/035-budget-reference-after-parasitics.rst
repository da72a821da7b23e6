035: port budgets read after the parasitics, and the model check on one reference
===================================================================================

Run 034's trial top ended with setup -1.9 ps in the final stage's session,
at ``fmt_unload_valid[0]`` into ``u_slice_0``, although its ECO stage had
closed at +9.8 ps on the same wires. This run traces the difference and
fixes it in the top's flow, and it changes how the model check compares
the paths that count from a port budget.

The cause
---------

The SDC counts every port budget from ``at_mean_arrival``, which picks the
register nearest the mean clock arrival when the constraints are read.
Every stage of the top read its constraints right after the database, before
any parasitics, so the register was picked on a clock tree without wires
and could lie far from the wired tree's mean. Loading run 034's final
database (``6_final.odb`` and its SPEF) two ways in one probe:

.. list-table::
   :header-rows: 1

   * - constraints read
     - reference register (``core_clk``)
     - setup, SS
     - hold, FF
   * - before the SPEF, as the stage did
     - ``u_lane_port_5/lane_data[22]``, late arrival 547.5 ps
     - -1.9 ps
     - +10.4 ps
   * - after the SPEF, as the flat timing check does
     - ``u_merge_quarter_0/out_data[106]``, near the 502.7 ps mean
     - +9.8 ps
     - +2.5 ps

With the later reference the input budgets started late, which cost setup
on the formatter inputs and hid 8 ps of hold on the pattern inputs into
tap 5's registers. The ECO stage had picked yet another register, so the
repair worked against a third reference.

Fix
---

``flow/sce_top/corners.tcl`` has ``read_budgets``: it reads the
constraints again once the stage's parasitics are in place (placement
estimate, global route estimate or a SPEF) and then the parasitics once
more, since a load that the SDC sets after them is timed wrongly until they
are read again. The tree, clock tree, routing, ECO and final stages call it
wherever they set or read parasitics. The top's view stage reads the SPEF
before and after the constraints.

Trial
-----

The stage scripts ran by hand from run 034's placed database, on the
new slice views, with four threads (four router threads, where the flow
pins eight), beside the clean run 036:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - cells
   * - clock tree
     - +10.9 ps
     - +14.0 ps
     - 20,226
   * - global route, repaired
     - +10.3 ps
     - +16.9 ps
     - 20,236
   * - detailed route
     - +5.2 ps
     - +2.6 ps
     - 20,236
   * - ECO (155 cells new, resized or moved; 993 nets rerouted; 0 violations)
     - +3.7 ps
     - +9.7 ps
     - 20,391
   * - final
     - +3.7 ps
     - +9.7 ps
     - 20,391

The ECO and final stages now agree. The worst setup paths are
``fmt_unload_valid[0]`` and ``[1]`` into slices 0 and 1 (+3.7 and
+4.4 ps), whose clock pins arrive 20 ps before the others after routing
(228.6 and 229.5 ps against 236.5 to 250.9 ps; 247.3 to 248.8 ps on the
placement estimate). The worst hold paths are pattern inputs into tap 4's
registers (+9.7 to +10.6 ps). The picture is
``runs/035-top-final-trial.png``.

Model check on one reference
----------------------------

The model session has only the top's registers, the flat session every
register of the slices too, so ``at_mean_arrival`` picks a different
reference register in each. On run 034's trial top the two references lay
7 ps apart in ``func`` at SS and 18.2 ps apart in ``shift`` at SS: in
shift mode the slices' clock gates hold their non-scan registers, and only
3,000 of each slice's 7,532 registers are clocked (measured on the routed
slice with the shift constraints: mean arrival 295.6 ps against 270.0 ps
over all registers in ``func``). The check's shift SS failure of run 034
(``fmt_load`` output setup 12.3 ps over flat) was this difference and not
the slice's model.

``scripts/model_check.tcl`` now gives each slice-port row a second slack
with the port budget counted from the clock source: the reference
register's arrival is taken out at a top input's launch (late arrival for
setup, early for hold) and at a top output's capture (the capture delay
that OpenSTA reports for the output budget). ``scripts/model_check.sh``
compares the model with flat timing on that slack, and still looks for a
hidden violation (flat fails, model passes) on the raw slacks, as the top's
sign-off reads them. On run 034's trial top, in ``shift`` at SS:

.. list-table::
   :header-rows: 1

   * - row
     - raw, model less flat
     - budget from the clock source, model less flat
   * - ``fmt_load`` output setup
     - +12.2 ps (optimistic)
     - -6.0 ps (pessimistic)
   * - ``test_so`` output setup
     - -22.4 ps
     - -40.6 ps
   * - ``fmt_unload_valid`` input setup
     - -13.9 ps
     - not rerun on the flat side (the flat session ran with the first
       version, which read the launch latency as 0)

That first version took the launch latency from OpenSTA's
``source_clk_latency``, which reads 0 for an input budget with a reference
pin. It now takes the reference register's arrival, read before any path is
searched. Two versions that read it between path searches, while path ends
were held, both stopped sta with a segmentation fault; the version that
reads it first runs through. The whole check runs again on the clean run
036.

The reference difference itself stays a property of the top's sign-off,
which times the slices by their model and so counts the port budgets from
the top's registers only. The flat timing check in ``make signoff`` times
every port budget from the mean of all registers, and so covers what that
difference could hide.
