Integration notes
=================

The engine is delivered as one hardened top, ``sce_top``, that contains eight
copies of the hardened slice ``sce_slice``. Chip integration places the top
between the pattern-memory controller (north) and the pin-timing formatter
(south). These notes list what the neighbours must do. Ports and registers are
in :doc:`interface`, and the behaviour behind them in :doc:`spec`.

Neighbours
----------

Pattern-memory controller:

- It holds ``pat_source_ready`` low in its own reset and until it can take
  credits. A fall of ``pat_source_ready`` flushes the strip and ends any run.
- It holds no credits at start and drops every credit in the clock after it
  samples ``pat_engine_ready`` low.
- It sends a word on a lane only against a credit for that lane and stream,
  at most one word a clock per lane.
- To keep every slice shifting, the compressed data of each slice must
  average at most one word per clock over its three streams.

Pin-timing formatter:

- It returns one unload word for each clock of ``fmt_shift`` of a slice, in
  order, 1 to 8 clocks later, with ``fmt_unload_valid`` of that slice.
- It captures with ``fmt_capture`` while ``fmt_se`` is low.

Fail sink: ``fail_valid`` and ``fail_ready`` follow the usual valid and ready
rule. A sink that holds ``fail_ready`` low long enough stalls the strip, since
the fail buffers must keep room for every compare in flight.

Clocks and resets
-----------------

``core_clk`` enters at the north centre and ``apb_clk`` at the west end. The
two are asynchronous. Both resets are synchronized inside the top and must be
held low for at least four clocks of their own domain while that clock runs.
Either reset may be asserted alone.

A run is started by ``run_start`` or the ``START`` command once
``pat_engine_ready`` is high and the strip is idle (``STATUS`` bit 2). After a
halt the strip needs a ``FLUSH`` before the next start.

Scan
----

``test_se`` selects shift. Chains ``test_si[8k+7:8k]`` to ``test_so[8k+7:8k]``
belong to slice ``k`` and leave on the south edge under it. Chains 64 to 71
are the top's own and leave on the west edge.

Views
-----

``make views`` writes the hand-off views of both levels under
``build/views/``: GDS, LEF, Liberty for the SS, TT and FF corners (the slice
only), netlists, SPEF and SDC. The slice's Liberty is written from an SDC
without a driving cell, one corner per OpenROAD session, so that the fast view
does not carry the slow clock-to-output.
