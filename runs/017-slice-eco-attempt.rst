017: slice ECO for the SRAM clock slew and two port buffers (failed)
====================================================================

Run 013's sign-off left two slice items open: 37 clock pins over the 60 ps
slew limit at TT on the five leaf nets that also carry the SRAMs' clock
pins (worst 82.3 ps), and ``cfg_req`` and ``fmt_unload_valid`` meeting logic
with no buffer between. We tried to fix both in the ECO stage on run 013's
routed database, so that the slice would not be routed again from its
clock tree (3 h 34 min of detailed routing).

First try
---------

The ECO put one ``BUFx4`` in series with both clock pins of each SRAM and a
``BUFx2`` on each of the two inputs, and asked hold repair to see the
``fmt_unload`` and ``test_si`` inputs 15 ps early (for the flat timing miss
of run 015). Tried on the routed database without routing, it gave::

    ECO 5 SRAM clock buffers
    [INFO RSZ-0032] Inserted 352 hold buffers.

Hold repair started at -23.3 ps at ``u_stream_expected/u_fifo/u_sram/u_sram/wdata_in[30]``:
the buffer delayed each SRAM clock enough that every SRAM data pin needed
hold delay. The detailed router then stood at 1,073 violations after 90%
of its first pass, and the run was stopped.

Second try
----------

Each SRAM got a ``BUFx4`` of its own beside its leaf's buffer, on the same
parent net, so that its clock arrives about as before, and the input hold
margin moved to the top (below). The edit itself needed little::

    ECO 21 cells new, resized or moved, 218 with their neighbours
    ECO rerouting 457 nets

with 14 hold buffers. The router, on its pinned ten threads, went over the
whole slice in its first pass (30 minutes, 1,440 violations) and its
second (35 minutes, 657), and stopped early in its third::

    [ERROR DRT-1231] Pin u_cfg/g_step\[13\].step_inverted\[0\]$_DFF_P_/SE does not have access point

That flop was not changed and not within 0.5 um of a changed cell, so the
rerouting of neighbours that the top's ECO does did not cover it.

Outcome
-------

The slice stays as run 013 built it, and its two items stay open. A failed
stage moves its output aside, which here was run 013's ECO database, and
that was put back. A detailed routing pass on the routed slice costs as
much as one from its clock tree, so the next pass makes both fixes where
they belong: the SRAM leaf buffers in the clock tree stage and the two
port buffers in the placement stage, followed by a full route.
