030: top built on run 028's slice views (setup miss at the slice pins)
=====================================================================

Make built the top to GDS on the views of run 028's routed slice, with the
chains stitched on the clock tree and the ECO stage that lifts the clock
spacing rules. The slice's SS view gives 306.0 ps of insertion delay, so
the tree stage added five or six balance buffers above each register tap::

    SCAN core_clk: 2816 flops on 7 chains, shift paths across two leaves 1333 before and 296 after
    CTS cells 19575 area_um2 2535.3 slvt_pct 0.1
    CTS setup_wns_ps 13.6 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_with_scan_ps 15.0
    CTS hold_buffers 2703 si 17 d 906 other 1780 hold_ff_ps func 15.0 shift 15.0
    ROUTE_REPAIRED setup_wns_ps -16.4 setup_tns_ps -45.1 hold_wns_ps 9.8 hold_with_scan_ps 9.8
    ROUTE_REPAIRED hold_buffers 3284 si 22 d 907 other 2355 hold_ff_ps func 9.8 shift 9.8

Global routing had no overflow. Setup at -16.4 ps was inside the gate's
-20 ps, so detailed routing ran (39 min on eight threads) and left one
violation. The ECO stage upsized six drivers near the slew limit, inserted
231 hold buffers and rerouted 1,059 nets. The router went from 1,469 to 0
violations in six passes (1,469, 83, 35, 2, 2, 0). This is the first ECO
reroute with the clock rules lifted, on a larger change than run 029's
trial.

The final database misses setup::

    FINAL setup_wns_ps -22.6 setup_tns_ps -52.7 hold_wns_ps 10.3 hold_with_scan_ps 10.3

Every failing endpoint is a slice's ``fmt_unload_valid`` pin, fed from
the top's port of the same name (450 ps input budget)::

    u_slice_0/fmt_unload_valid (sce_slice) 1037.5 1060.1  -22.6 (VIOLATED)
    u_slice_1/fmt_unload_valid (sce_slice) 1038.8 1060.0  -21.1 (VIOLATED)
    u_slice_2/fmt_unload_valid (sce_slice) 1055.1 1060.0   -4.9 (VIOLATED)
    u_slice_3/fmt_unload_valid (sce_slice) 1056.1 1060.1   -4.0 (VIOLATED)

Two causes add up here.

- In run 028's slice, the path from ``fmt_unload_valid`` to the unload clock
  gate's enable is the worst setup path at sign-off, at +11.9 ps against
  +36.2 ps in run 025. So the slice's view asks for the pin early.
- After routing, the H-tree's slice clock pins arrive between 236.7 ps
  (slice 0) and 280.1 ps (slice 5), where the clock tree stage had them
  within 1.5 ps. The misses are worst on the slices whose clock comes
  earliest.

Neither has been fixed yet. The repair of that slice path on global routes
stopped at +6.0 ps (run 028). The records of runs 026 and 027 give no
routed arrival at the slice pins to compare with.

The top was not signed off. Its picture (``030-top-final.png``) is the
first from the framed picture script.
