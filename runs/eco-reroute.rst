.. ------------------------------------------------------------------
.. eco-reroute.rst
.. Trials of an ECO round that reroutes only changed nets
.. ------------------------------------------------------------------

=========================================
Run eco-reroute: Partial Reroute Stopped
=========================================

1. Cause
========

The first repair round of the ECO stage (``flow/eco.tcl``) removes every
wire and routes the whole block again. Run ``eco-first`` had found that
routing only the changed nets over the kept wires did not converge: the
detailed router assigned tracks to every net and routed each over its
old wires. The incremental global route leaves a guide on every net of
the database, and the detailed router routes every net that has guides,
whether or not it has wires. The log line of each round that reads
``wires of 0 nets removed`` has the same root: the repair had already
left the changed nets without wires, so only the guides decided what the
router took on.

Three trials of a round that routes fewer nets were made on scratch copies
of the ECO script, each on a copy of a routed base database, on 8
threads. None was committed.

2. Trial 1: Guides of Kept Nets Cleared
========================================

The routed database of run ``outline-trial`` has no miss (setup +8.6 ps,
hold +0.6 ps), so one round was forced. The round locked the placed
cells, repaired to the ECO margins (7 buffers for slew, 1 resize, 13 hold
buffers), and changed 38 nets. The guides of the other 51,451 nets were
cleared before ``detailed_route``.

The router then assigned tracks to 231 vertical and 174 horizontal wires
only, against 245,450 vertical wires in run ``eco-first``. Its first
pass over the block took 7.4 minutes and 20.9 GB, and ended with 264
violations. They fell to 105 in the second pass and stayed at 103 from
the third to the sixth:

.. code-block:: text

   Viol/Layer          M1     M2
   Metal Spacing       43     59
   Short                0      1

The remaining violations stand between the pins and vias of the new cells
and kept wires of nets without guides, which the router never rips up.
The trial was stopped in its seventh pass.

3. Trial 2: Nets Beside Changed Cells Rerouted
===============================================

The second trial also removed the wires of every net that passes within
0.3 um of a new, resized or moved cell, and kept their guides. It ran on
the routed base database of run ``outline-signoff``, whose hold of
-4.0 ps makes the round a real one. The round changed 180 nets, touched
91 cells, and added 1,353 nets beside them. Track assignment took 14,232
vertical and 11,316 horizontal wires. The first pass stood at 3,085
violations at 60% of the block, and the router stopped at 70% with:

.. code-block:: text

   [ERROR DRT-1231] Pin symbol_number\[65\]$_DFF_P_/SE does not have access point

The pin belongs to a kept net (scan enable), whose access point was lost
beside the new cells.

The same cause shows in the full flow. In the prediction revision's ECO
of run ``outline-signoff``, the second round only swapped the threshold
voltage of 5 cells, so no net changed and no wire was removed. The
router's first pass of that round still found 314 violations, since
every net had guides again after the incremental global route, and it
took four passes to reach 0.

4. Trial 3: Changed Nets Only, Named Nets Rerouted
===================================================

The third trial gave the first round the scheme of the later rounds:
only the changed nets lose their wires, every net keeps the guide of
the incremental global route, and the detailed router runs over the
kept wires. Where the router stops with DRT-1231, the wires of the named
pin's net are removed too and the router is started again in the same
session. It ran on a copy of the routed base database of run
``release-signoff`` (equal to run ``outline-signoff``'s), on 8 threads
at a lower priority beside the sign-off runs, and was held for 35
minutes while CI ran.

The round changed the same 180 nets, none of which still had wires
after the repair. Track assignment again took all 232,419 vertical and
169,948 horizontal wires, as for a full reroute. The first pass stood
at 62 violations at 50% of the block and 198 at 70%, where the router
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin symbol_number\[65\]$_DFF_P_/SE does not have access point

This is the pin of trial 2, on ``net5562``, a 35-pin branch of scan
enable behind a slew buffer. Its wires were removed and the router
started again. The second start passed 70% and ended its first pass
at 331 violations, against 198 of the first start at 70%. The trial
was stopped in the second pass (327 violations at 40%) for lack of
time. Whether it converges is not known.

5. Outcome
==========

The first round keeps its full reroute. Trial 3 showed that removing
the wires of the net that DRT-1231 names lets the router past that pin,
but not that the pass then reaches a clean route. Each attempt costs a pass over the whole block (7 minutes and 20 GB
here), and none of the three trials reached a clean route, so the cause
is recorded and the partial reroute stays open. A later metal-only change cannot be
served by this flow until it is solved.
