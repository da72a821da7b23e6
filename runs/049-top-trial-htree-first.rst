049: the top with a five-row corridor and the H-tree routed first (trial)
=========================================================================

The top's stages from floorplan to final ran outside make on run 044's
slice and run 048's views, in their own folder (four threads, eight for
the routers, 14:44 to 15:54). The scripts are those of commit d53827b:

- the trunk corridor is five rows (165.24 to 166.59 um), which leaves
  1.296 um of M6 clear across every strap pair, and three clean wide
  tracks in each of the two routing cells across it;
- the clock tree stage ends by routing the seven H-tree nets alone, with
  every other net marked special;
- the routing stage starts from those wires, with the trunk rule taken
  off the seven nets while its detailed router runs.

The first try routed the H-tree at the start of the routing stage. Its
global router then kept the seven nets it had read first for the
incremental runs of the session, and the detailed router stopped on
guides that missed the moved cells' pins (DRT-0218). The try was ended,
and the clock tree stage ran again with the H-tree routing at its end.

Result
------

::

    PLACE cells 16686 ... utilization 17.3%  wns_ps 41.1
    CTS setup_wns_ps 16.0 setup_tns_ps 0.0 hold_wns_ps 9.8
    CTS H-tree: 7 nets routed alone, 0 violations
    ROUTE_REPAIRED setup_wns_ps 27.8 setup_tns_ps 0.0 hold_wns_ps 16.4
    ROUTE drc_violations 0
    ROUTE setup_wns_ps 14.1 setup_tns_ps 0.0 hold_wns_ps 4.9
    ECO_BEFORE slew_violations 0 capacitance_violations 4 route_violations 0
    ECO drc_violations 0
    ECO setup_wns_ps 14.2 setup_tns_ps 0.0 hold_wns_ps 4.9
    FINAL cells 21341 area_um2 2730.7 slvt_pct 0.5

- The H-tree alone took four passes (333, 19, 8, 0). The routing stage's
  router passes went 7,842, 638, 167, 2 and 0.
- The router still rerouted parts of the H-tree. The root's net ended with
  319.5 um of M6, 34.8 um of M4 and 217 vias. Each half branch ended with
  about 81 um of M6 and 96 um of M4.
- The slice clock pins read 231.4 to 243.8 ps at SS after routing (run 048:
  201.9 to 256.7 ps). By half, the west read 233.0 to 239.7 ps and the
  east 231.5 to 243.8 ps. On the extracted wires each tap's registers were
  within 6.0 ps of their slice's pin plus the slice's mean insertion
  (349.9 ps).
- Hold stayed positive from routing on. The ECO stage changed 17 cells and
  rerouted 137 nets.

No sign-off, model check or flat timing ran on this top. The layout of
the clean ``make signoff`` that follows is built by these scripts.

Picture: ``049-top-final.png``.
