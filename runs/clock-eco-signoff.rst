.. ------------------------------------------------------------------
.. clock-eco-signoff.rst
.. make signoff of both revisions, with the clock ECO
.. ------------------------------------------------------------------

=========================================
Run clock-eco-signoff: Both Revisions
=========================================

1. Flow
=======

Commit ``e7b2d49`` was cloned into an empty folder, and ``make signoff
SIGNOFF_ARGS=--record`` was run there with ``build/`` a link to a copy
of run ``wide-clock-signoff``'s build folder. The stamps hash the
content of each stage's inputs, and against that run only the ECO stage
had changed (``flow/eco.tcl`` and the new ``flow/clock_eco.tcl``), so
make kept synthesis, floorplan, placement, the clock tree and routing of
both revisions, and ran the ECO and every later stage, the views,
``signoff`` and the project's scripts again. No stage was run from an
empty folder in this run; run ``wide-clock-signoff`` did that for every
stage that was kept.

The ECO stage has two changes, each from a report of run
``wide-clock-signoff`` (its section 6) or of a trial on its databases:

- clock ECO. Delay matching sizes the tap delay chains and leaf trims
  at the placement estimate, and routing moved the taps apart again:
  the prediction revision's tap ``north0`` read 352.0 ps at the estimate
  and 362.6 ps routed, while the classifier's gated tree went from
  359.3 ps to 340.0 ps. The ECO now reads the routed arrivals with the
  SPEF, and while the latest clock pin is past 340 ps it takes out the
  first stage of a delay chain above that pin, if the skew that the
  removal leaves, figured from the stage's own delay, stays within
  70 ps. Each bound keeps 10 ps of the specification's limits (350 ps
  and 80 ps) for the reroute and for the estimate. A removal counts as a
  miss, so that a repair round follows and routes the block again;
- slew buffers. A trial of the clock ECO alone on a copy of the
  prediction revision's routed database ended its three rounds with 14
  slew misses at the fast corner, all loads of one ``BUFx24`` net of
  81 loads and 110 um on M2 to M4, at up to 326.4 ps against 320 ps
  (319.8 ps before the reroute). ``repair_design`` did not repair them,
  since in a repair round it sees only wire-load estimates
  (``EST-0027``). Each repair round now reads the slew violators of the
  extracted wires and moves them, with the loads of the same net within
  10% of the limit, behind a ``BUFx4`` at their centroid. On that
  trial's second-round database this put 28 loads behind one buffer.

That trial read 346.1 ps of insertion and 48.8 ps of skew at SS on its
ECO database, with setup +23.1 ps and hold +7.0 ps.

2. Base Revision
================

The clock ECO found the base within its bounds and changed nothing:

.. code-block:: text

   eco: clock: 7318 pins (0 without core_clk), insertion 332.5 ps, skew 51.4 ps, ceiling 340.0 ps
   eco: clock: 0 stages taken out (); figured insertion 332.5 ps, skew 51.4 ps

The repair rounds then ran as in run ``wide-clock-signoff``, with no
slew violator, and the final DEF and netlist are byte-equal to that
run's. ``signoff run signoff/tfm.toml`` gave ``SIGNOFF PASS`` with 28
checks passed, and every figure of ``runs/signoff.csv`` for ``tfm`` is
unchanged. The base's figures and its project checks are those of
``runs/wide-clock-signoff.rst`` (sections 2 and 3): setup +26.6 ps,
hold +5.7 ps, clock insertion 332.2 ps and skew 51.2 ps on the final
database, 2,634 hold buffers, and utilization 46.7% (a listed miss).
