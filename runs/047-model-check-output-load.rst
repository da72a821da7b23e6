047: the model check with the output tables moved at the total load
====================================================================

A trial of ``flow/sce_slice/views.tcl`` (outside make, its own folder,
13:48 to 14:06). write_timing_model gives each slice output the
capacitance of the slice's own wire and loads behind it (up to 16.2 fF,
``cfg_rdata[2]``), and indexes the output's tables by the total load, that
capacitance included. The views had moved each clock-to-output table so
that its value at 10 fF met the slice's own arrival with 10 fF of output
load, and limited each output to 10 fF in all. This trial moved each table
at the pin's own capacitance plus 10 fF instead, and limited each output
to the same sum. The SS and FF views were written again from run 043's
slice, and ``scripts/model_check.sh`` compared them with flat timing on run
043's layout, as in run 046.

The SS moves went from -5.4 to +20.0 ps (run 046) to -37.9 to -0.2 ps, and
the model check read the outputs far more optimistic than before, at SS
setup, worst slice of each group:

.. list-table::
   :header-rows: 1

   * - output group
     - run 046 (moved at 10 fF)
     - run 047 (moved at the total)
   * - ``cfg``
     - 12.6 ps
     - 36.1 ps
   * - ``ctl``
     - 1.1 ps
     - 24.2 ps
   * - ``lane``
     - 7.1 ps
     - 17.7 ps
   * - ``rec``
     - under 5 ps
     - 5.9 ps
   * - ``fmt_load``
     - under 5 ps
     - 5.6 ps

Flat timing puts these outputs later than the slice's own timing does. On
run 046's worst ``lane`` path (``lane_credit[0]`` of slice 3, an INVx2 in
the slice) flat timing gave 11.4 ps of wire from the slice's inverter to
the top's gate, where the model put 0.5 ps of top wire behind its arc, and
a slew of 108.3 ps at the gate against the model's 97.0 ps. The slice's own
timing of that output, with a lumped load at the pin, did not change from
0 to 8 fF of load (496.7 ps).

Decision: the tables stay moved at 10 fF, and the limit becomes the pin's
own capacitance plus 10 fF, which the top can meet. Run 048 checks that
pair on a top that holds the limit.
