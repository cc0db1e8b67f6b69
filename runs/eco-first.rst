.. ------------------------------------------------------------------
.. eco-first.rst
.. First ECO stage on the routed database
.. ------------------------------------------------------------------

=============================
Run eco-first: ECO Stopped
=============================

1. Repair
=========

``flow/eco.tcl`` was run on the routed database of run ``route-first``
(``TFM_BUILD=build/flow-dev/run2 openroad -no_init -exit flow/eco.tcl``).
After extraction it read setup -13.8 ps (TNS -23.9 ps) and hold -5.0 ps,
as sign-off did. With the unchanged cells locked, it buffered the 16
scan outputs, repaired 7 slew misses with 10 buffers, resized 2 cells
for the 3 setup misses and inserted 13 hold buffers. The wires of the 77
nets whose pins changed were removed.

2. Detailed Route
=================

The router then assigned tracks to every net again (245,450 vertical
wires) and counted 750,041 violations at 30% of its first pass and
1,613,156 at 90%, against none before the ECO. The run was stopped
there, since it was not converging. The global router's incremental
mode appears to hand the detailed router fresh guides for every net, so
that it routes them all over the kept wires. The ECO database was not
written, and the figures above are from before the repair.

3. Next
=======

The detailed route of the ECO is to see guides for the changed nets
only. The first thing to try is to route the changed nets without the
incremental global route, from guides written for them alone, and to
judge it on a copy before the whole block.
