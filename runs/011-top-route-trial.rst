011: top placement, clock tree and routing on stand-in slice views
==================================================================

The top's stages from placement to detailed routing ran on the stand-in
slice views of run 007 (LEF and SS and FF Liberty from the slice after its
clock tree), starting from run 007's scanned database, with the changes
that run 007's diagnosis called for:

- placement density 0.45 in place of 0.60, to spread the spine's clusters;
- global-route adjustments of 0.50 on M2 and M3 and 0.20 on M4 to M7, in
  place of 0.25 and 0.10;
- detailed routing on 6 threads.

The stages ran from a script in the build folder with the committed stage
scripts, since the flow's targets build the top on the routed slice's
views. The slice's pins moved after this run (run 010), so this top is not
kept; it decided the top's routing settings.

Report lines::

    PLACE spine cell area 2172.8 um2 rows 13864.5 um2 utilization 15.7%
    PLACE wns_ps 46.3 tns_ps 0.0
    CTS setup_wns_ps 11.6 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_with_scan_ps 15.0
    M2              429787         80359           18.70%             0 /  0 /  0
    M3              514540         70960           13.79%             0 /  0 /  0
    M4              637571        175337           27.50%             0 /  0 /  0
    ROUTE congestion_markers 0
    ROUTE_REPAIRED setup_wns_ps 5.2 setup_tns_ps 0.0 hold_wns_ps 10.1 hold_with_scan_ps 10.1

Detailed routing, violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 7,905 (10,221 in run 007)
     - 19.9 min
   * - 1
     - 699
     - 24.6 min
   * - 2
     - 385
     - 7.3 min
   * - 3
     - 43
     - 2.8 min
   * - 4, 5 (guide tiles)
     - 41
     - 0.6 min
   * - 6 (stubborn tiles)
     - 39, all on M5 (24 spacing, 15 shorts)
     - 11.5 min, 26 GB
   * - 7 to 10
     - 39
     - 10 min and 26 GB for each stubborn pass

The run was stopped in its eleventh pass: the stubborn passes changed
nothing, and with the slice's detailed routing beside it the machine's
memory was nearly full. The route stage now stops the router after eight
passes and leaves the rest to the ECO stage. Where the 39 M5 violations
lie was not seen, because the router writes its report only at its end.
