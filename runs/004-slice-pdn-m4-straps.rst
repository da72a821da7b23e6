004: M4 straps in the slice grid
================================

The specification asks for M4 and M5 straps in the slice. The grid of run
001 had only M1 and M2 rails and M5 straps, because pdngen stopped when M4
straps of 0.12 um were added. We ran the grid stage alone on the floorplan
of run 001 to find the cause.

Report lines with 0.12 um M4 straps, a pair 0.192 um apart, offset 0.6 um::

    [WARNING PDN-0178] Remaining channel (10.2600, 134.7210) - (85.2120, 136.0890) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Diagnosis
---------

A channel in pdngen is a rail that has no via to any layer above it. Every
remaining channel was 1.368 um tall, which is two rails plus the search
margin of one rail pitch on either side, and one such channel sat under
each M4 strap pair. The rails reach the M5 straps through M2 to M5 via
stacks, and each stack needs an M4 pad beside its rail. The pdngen offset
is the centre of the first strap, so the straps lay right on two rails and
took the place of those pads.

Rails are 0.27 um apart, VSS at the core bottom (1.08 um) and every 0.54 um
above it, VDD in between. A 0.12 um strap centred between two rails still
failed (41 channels), because it leaves 0.066 um to each rail edge. pdngen
accepts only 0.024, 0.12, 0.216 um and wider on M4, so the straps are now
0.024 um wide, centred between rails (offset 0.135 um, a pair 0.27 um
apart, 4.32 um pitch) and joined to the M5 straps.

.. list-table::
   :header-rows: 1

   * - M4 straps
     - result
   * - 0.12 um, offset 0.6, pair 0.192 um apart
     - PDN-0179, straps on two rails
   * - 0.12 um, centred between rails
     - PDN-0179, 41 channels
   * - 0.024 um, centred between rails
     - grid built, both nets connected (PSM-0040)

The rails now get every stack they had before, so the drop inside a row is
unchanged. The M4 straps are thin (about 20 ohm/um) and add little to the
M5 mesh. One V4 via between an M4 and an M5 strap of VSS, at (10.15, 74.64)
next to the lowest FIFO SRAM, is left out (PDN-0110). No M4 strap crosses
an SRAM. Not checked here: the static drop against the slice's 1.0% share,
which the sign-off run measures.
