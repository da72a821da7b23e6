023: top by make on run 021's slice views (stopped at routing)
==============================================================

Once run 021's slice views were written, ``make top-final`` started the
top again from its floorplan. Synthesis and the netlist stage were not
repeated, since the slice's LEF is the same file as run 013's. Report
lines::

    FLOORPLAN south ports 1208, 232 moved off the M7 strap pairs
    PDN 1768 M5 ports clear of 894 M7 straps
    PLACE wns_ps 29.8 tns_ps 0.0
    CTS slice insertion delay from its SS view 301.5 ps
    [INFO RSZ-0032] Inserted 2994 hold buffers.
    CTS cells 19860 area_um2 2553.2 slvt_pct 0.1
    CTS setup_wns_ps 16.0 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_with_scan_ps 15.1

Run 020 on run 013's views gave +20.0 ps and +15.1 ps with 2,931 hold
buffers (run 018: slice insertion 305.9 ps). The run was stopped at the
start of its routing stage, when the slice's ECO (run 021) was started,
since that ECO would change the slice's views again.
