024: slice clock tree with port buffers after hold repair
==========================================================

Since the routed slice cannot be rerouted by an ECO (run 021), the clock
tree stage now buffers every input but the clock and the scan enable that
still meets logic after hold repair, in place of the two named inputs of
run 019. On the placed slice 190 inputs meet logic before the tree, and
hold repair buffers all but five of them::

    CTS port buffer on cfg_addr[0]
    CTS port buffer on cfg_addr[1]
    CTS port buffer on cfg_addr[2]
    CTS port buffer on cfg_req
    CTS port buffer on fmt_unload_valid

Added after repair, the five buffers left one path 41.9 ps short of setup::

    CTS setup_wns_ps -41.9 setup_tns_ps -41.9 hold_wns_ps 11.6

so setup and hold are repaired once more after them, which gave::

    [INFO RSZ-0032] Inserted 4924 hold buffers.
    CTS cells 41145 area_um2 6126.6 slvt_pct 0.2
    CTS setup_wns_ps 14.5 setup_tns_ps 0.0 hold_wns_ps 11.6

Run 021's clock tree stage gave 41,142 cells, +14.5 ps and +11.6 ps. The
slice has not been routed with this stage: make routes it next (about
2.5 hours on fourteen threads), and then builds the top on its views.
