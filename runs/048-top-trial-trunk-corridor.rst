048: the top with a trunk corridor on views limited to their own load (trial)
=============================================================================

The top's stages from synthesis's netlist to final ran outside make on run
044's slice, in their own folder (four threads, eight for the routers,
13:49 to 14:50). Two changes were tried:

- Views limited to their own load: the SS and FF views of run 044's slice
  were written with each output's capacitance limit at the pin's own
  capacitance plus 10 fF. Their tables were moved at the total load, as in
  run 047.
- A clock trunk corridor: the floorplan left out the three rows around
  the H-tree's trunk line (165.51 to 166.32 um), so that no rail and no
  supply via stack stood there. The tree stage put the trunk's buffers in
  the row under it.

The cause of run 045's unbalanced trunk
---------------------------------------

The trunk is three M6 tracks wide (96 nm). The layer's spacing table asks
72 nm from any shape for a wire wider than 33 nm. Under each M7 strap
pair the grid stacks vias to every rail, and the two straps' M6 pads
(54 nm tall) alternate one row apart, with 216 nm between them. A trunk
wire needs 240 nm, so it cannot pass a strap pair on M6. In run 045 the
root's net stepped down to M4 under each pair: 302 vias and 44 um of M4.
In the corridor the gap is 756 nm.

Result
------

::

    PLACE cells 16606 ... utilization 16.8%  wns_ps 38.4
    CTS setup_wns_ps 16.0 setup_tns_ps 0.0 hold_wns_ps 10.6
    ROUTE_REPAIRED setup_wns_ps 15.8 setup_tns_ps 0.0 hold_wns_ps 15.4
    ROUTE drc_violations 3
    ROUTE setup_wns_ps -5.9 setup_tns_ps -7.6 hold_wns_ps -29.6
    ECO_BEFORE slew_violations 0 capacitance_violations 3 route_violations 3
    ECO drc_violations 0
    ECO setup_wns_ps 2.0 setup_tns_ps 0.0 hold_wns_ps 10.5
    FINAL cells 22556 area_um2 2819.2 slvt_pct 0.5

- On extracted wires 3 pins were over their capacitance limit before the
  ECO stage. At the same point run 045 had 69, most of them slice outputs
  whose own capacitance was over the 10 fF limit.
- The routed trunk still came out unbalanced. Signal wires took the
  corridor's clean M6 tracks. The root's east branch ran straight on M6,
  but its west branch ran 81 um on M2 and 78 um on M4, 66 vias in all.
  After routing, the slice clock pins read 253.5 to 256.7 ps (west) and
  201.9 to 212.6 ps (east) at SS. Hold was -29.6 ps.
- The ECO stage's router passes went 1,837, 178, 51, 7, 1 and 0. At the
  final stage the pins read 199.8 to 230.8 ps.
- On the CTS database of this run, the seven H-tree nets were routed alone
  in a probe, with every other net marked special. That took 227 s and
  three passes to 0 violations. The root's net then took 354.3 um of M6
  and 17 vias, on one track in the corridor. The half branches ran on the
  same track where the trunk left it free. Beside the trunk they ran on the
  corridor's edge track, stepping between the pads of the strap pairs (67
  and 58 vias). In the lower of the two routing cells across the corridor,
  that track was the only clean one.
  Run 049 follows from this.

Model check and flat timing
---------------------------

``scripts/model_check.sh`` ran on this top's final netlist and SPEF with
run 044's slice, 14:50 to 15:12. The views were written by the views
script as run 047 left it: tables moved at 10 fF, limit at the pin's own
capacitance plus 10 fF. Every group of slice ports agreed within 3.3 ps at
SS setup and FF hold: ``ctl`` outputs 3.3 ps, ``lane`` outputs 2.7 ps,
``cfg`` outputs 2.6 ps. No row was over the 5 ps tolerance, and no
violation was hidden. The check's flat sessions read:

::

    flat func SS setup_wns_ps 2.9 hold_wns_ps 39.9
    flat func FF setup_wns_ps 214.8 hold_wns_ps 7.1
    flat shift SS setup_wns_ps 543.8 hold_wns_ps 39.9
    flat shift FF setup_wns_ps 762.6 hold_wns_ps 10.6

The budget reference at shift FF was 311.3 ps flat and 316.1 ps on the
model. No sign-off ran on this top.

Picture: ``048-top-final.png``.
