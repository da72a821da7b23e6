046: the model check on run 043's layout with views timed at the new clock slew
===============================================================================

``scripts/model_check.sh`` ran on run 043's slice and top netlists and
SPEF, with the SS and FF views of run 043's slice written again by
``flow/sce_slice/views.tcl`` of commit 3c62d74, which times the clock pin
at 10 ps (SS) and 6 ps (FF) instead of 28 and 16 ps (its own folder, two
sessions at a time, 11:55 to 12:10 beside other runs). The top was
built on the 28 ps views, so only the model's side of the comparison
changed. The mean register insertion of the SS view went from 355.5 to
349.8 ps.

.. list-table::
   :header-rows: 1

   * - rows at SS setup and FF hold
     - run 043 (28 ps views)
     - run 046 (10 ps views)
   * - input groups, model over flat
     - +5.3 to +6.3 ps (SS setup)
     - +0.1 to +1.2 ps (SS setup)
   * - output groups, model over flat (worst of the eight slices)
     - -6.1 to +1.4 ps
     - -0.4 to +7.1 ps
   * - largest difference of one slice
     - 6.9 ps (``cfg`` outputs, slice 0)
     - 12.6 ps (``cfg`` outputs, slice 0)
   * - FF hold, every group
     - within 3.5 ps
     - within 1.6 ps
   * - hidden violation (fails flat, passes on the model)
     - ``ctl`` inputs of slice 7
     - none

It still fails, on two rows:

- ``cfg`` outputs of slice 0, 12.6 ps: ``cfg_rdata[1]``, one of the 75
  slice outputs that run 043's top loads beyond the 10 fF limit (26.3 fF
  at most). The view's arcs hold only within that limit.
- ``lane`` outputs of slice 3, 7.1 ps: ``lane_credit[0]`` at 10.4 fF, at
  its limit. Its cause was not looked into in this run.

With the clock slew mended, the model agrees with flat timing within
1.6 ps on every input and within 2 ps at FF hold; what is left is on the
outputs.
