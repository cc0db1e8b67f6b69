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

3. Prediction Revision
======================

``make signoff`` then ran the prediction revision's ECO stage on its
routed database, kept from run ``wide-clock-signoff``, and
``signoff run signoff/tfm_predict.toml`` ended with ``SIGNOFF PASS``:
29 checks passed, ``frozen`` among them, and none open. The clock ECO
took one of the five delay stages of tap ``north0`` out, and stopped at
engine 0's gated tree, whose first stage would have left 86.6 ps of
skew:

.. code-block:: text

   eco: clock: 8045 pins (0 without core_clk), insertion 362.6 ps, skew 64.5 ps, ceiling 340.0 ps
   eco: clock: latest u_ingest.beat_data\[13\]$_DFF_P_/CLK at 362.6 ps; clock_delay_north0_8 gives 36.8 ps, skew would be 55.3 ps
   eco: clock: latest g_engine\[0\].u_engine.above_word\[22\]$_DFF_P_/CLK at 345.8 ps; clock_delay_g_engine0_u_gate_u_cell_38 gives 45.8 ps, skew would be 86.6 ps
   eco: clock: 1 stages taken out (clock_delay_north0_8); figured insertion 345.8 ps, skew 55.3 ps
   eco: round 1: setup +23.1 ps, hold +7.0 ps, 14 slew and 0 capacitance misses, 0 unbuffered output ports
   eco: round 2: 28 loads of net3722 behind a buffer at (141.2, 6.9)
   eco: round 2: setup +23.1 ps, hold +7.0 ps, 0 slew and 0 capacitance misses, 0 unbuffered output ports

The stages up to routing are those of run ``wide-clock-signoff``
(section 4 of its record). The ECO's figures follow.

================================ ============ ============ ===========================
Stage                            Setup (ps)   Hold (ps)    Note
================================ ============ ============ ===========================
Detailed route (extracted)       +5.5         +2.1         kept from
                                                           ``wide-clock-signoff``
ECO, round 1                     +23.1        +7.0         1 clock stage out, 198 nets
                                                           changed, full reroute
ECO, round 2                     +23.1        +7.0         1 slew buffer, 5 nets
                                                           changed
Sign-off                         +23.1        +7.0         SS and FF, both modes
================================ ============ ============ ===========================

Setup gained 17.6 ps. The worst setup path at SS is still the one from
statistics bank 1's SRAM to ``u_stats.mean_difference[15]``, whose SRAM
clock hangs on tap ``north0`` and now arrives one delay stage earlier.
The worst hold path at FF, the same in both modes, runs from
``u_history.assembly[359]`` to ``u_history.symbol[358]``. Both are in
``runs/clock-eco-signoff-predict-paths.txt``. The layout is in
``runs/clock-eco-signoff-predict.png``, the track usage in
``runs/clock-eco-signoff-predict-congestion.png`` (busiest tiles: M4
76%, M3 66%, M6 66%).

The figures of ``signoff`` are given below.

================================= ======================================
Figure                            Value
================================= ======================================
Setup slack, SS (func / shift)    +23.1 ps / +50.3 ps
Hold slack, FF (func / shift)     +7.0 ps / +7.0 ps
Port skew at SS (core_clk)        21.0 ps (at most 47.1 ps)
Die                               the base's: 0 pin differences
Router violations, DRC, LVS       0, pass, pass
Clock-pin slew at TT              41.7 ps
Wire length                       414,524 um
Power on the workload             97.6 mW
Placed cells, logic cells         56,056, 48,788
Cell area                         7,461 um2
================================= ======================================

4. Prediction Project Checks
============================

The project's scripts gave the following results. ``make signoff``
exited with status 2, since the clock report (on the clock-tree
database) and the utilization check fail on this revision, and the
utilization check on the base.

========================================= ==================== ==========================
Item                                      Figure               Result
========================================= ==================== ==========================
Four-state reset (patched RTL)            pass                 pass
Scan shift of 16 chains                   pass                 pass
core_clk insertion, skew (tree)           384.5 ps, 50.8 ps    fail (350 ps)
core_clk insertion, skew (final)          346.1 ps, 48.8 ps    pass
SLVT share                                0.9%                 pass
Utilization (ECO database)                51.7%                fail (52% to 56%)
Region densities (ECO database)           44.9% to 58.4%,      pass
                                          classifier 54.2%
Floorplan, scan and settings              every item met       pass
Pin comparison with the base              0 differences        pass
========================================= ==================== ==========================

On the final database the latest pins are engine 0's ``above_word``
registers at 346.1 ps, on leaf 23 of engine 0's gated tree, as the
clock ECO figured (345.8 ps). The ingest unit's ``beat_data`` registers
went from 362.6 to 338.7 ps: 23.9 ps, where the ECO figured the
removed stage's own delay, 36.8 ps. The trunk net now drives the next
stage of the chain directly, and its wire takes back part of the stage.
The tree-stage figure is the placement estimate of the same tree before
the ECO, and is unchanged from run ``wide-clock-signoff``. The
classifier's tree reads up to 359.3 ps there and 340.0 ps routed, so
the estimate is pessimistic for it; it stays a listed miss
(``predict_clock_insertion_tree``).

The hold buffers of the revision were counted for the first time, by
``scripts/hold_buffers.tcl`` run by hand on each database of the run.
Commit ``4e835b1`` later added ``make predict-hold-buffers``, which
runs the same script on the same databases. The counts are given below.

======================== ============ ============ ============
Endpoint                 Tree         Routed       ECO
======================== ============ ============ ============
SRAM input               1,189        1,337        1,345
Functional register      1,075        1,301        1,368
Scan input               525          1,152        1,177
Scan enable              3            3            3
Total                    2,792        3,792        3,892
======================== ============ ============ ============

The revision has 1,258 more hold buffers than the base's ECO database
(2,634). The cause was not traced.

5. Release
==========

The run's records were committed as ``f94add7``, and its checkout was
brought to that commit, which changes no input of any stage. ``signoff
run --release`` was then run on both configurations there, each with an
output folder of its own, on the databases of this run:

.. code-block:: text

   SIGNOFF PASS tfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfm_predict: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check, which applies only with ``--release``, passed on
both (20 of 20 items): the figures of ``runs/signoff.csv`` are those of
the databases. Commit ``f94add7`` is release 1.0. The project's own
targets of section 4 and of the base's utilization stay in
``signoff/pending``, so by the requirements' definition neither
revision is signed off.

6. Not Checked
==============

- The base was not run from its ECO stage with a new tree or route; its
  figures repeat run ``wide-clock-signoff``'s, since its ECO changed
  nothing and its DEF and netlist are byte-equal.
- The second ECO round of the prediction revision reported that it
  removed the wires of none of its 5 changed nets (``wires of 0 nets
  removed``), as in run ``closure-signoff``. The detailed router routed
  them over their old wires, and ``signoff``'s routing, DRC and LVS
  checks pass, but why the changed nets read no wire was not traced.
- The clock ECO's skew bound is figured from the stage's own delay,
  which read 13 ps optimistic for the insertion of tap ``north0``.
