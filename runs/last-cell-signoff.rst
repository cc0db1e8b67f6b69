.. ------------------------------------------------------------------
.. last-cell-signoff.rst
.. Both revisions laid out again with the labeling mend
.. ------------------------------------------------------------------

=================================================
Run last-cell-signoff: Labeling Mend Signed Off
=================================================

1. Cause and Fix
================

A cell's feature-table read is issued in the clock after its decision.
For the last cell of a pass (row 63, minislot 239) that clock is the
first drain clock, and the read address still keyed on the scan state,
so the read took the readout index. That index held the label count of
the engine's previous readout. A last cell that continued a region from
the row above combined with that stale entry, and the region was read
out with another label's box and counts. The address now selects the
cell's label while ``cell_valid`` is set (commit ``22376c4``). The
engine's data and write stages, row-buffer write and column maps key on
``cell_valid`` or ``label_real``, so no other stage after the last cell
depended on the scan state.

Run ``last_cell`` was added to the testbench. On each engine it sends a
pass that leaves the readout index on an entry with another box, then a
window whose last cell joins a region from the row above. The results
on the two engines are given below.

================================ =============================================
Bench                            Result
================================ =============================================
Base, engine before the mend     ``last_cell`` fails, the other 10 runs pass
Base, mended engine              15 of 15 items pass
Prediction, engine before mend   ``last_cell`` fails, ``predict_phases`` passes
Prediction, mended engine        16 of 16 items pass
================================ =============================================

The failing line of the base bench before the mend is below. The
previous readout of engine 1 had no region and left the index at 0, the
impulse's label, so the region at (62,238) and (63,239) was written with
the impulse's box and painted minislots 10 to 239.

.. code-block:: text

   BENCH FAIL mask mismatch: channel 4 n 8 u 4 beat 3 expected 0083006db6db6db6 seen 0083db6db6db6db6

The engine 0 half of the case, run alone in a scratch variant, failed
too (channel 0 n 8: a column at minislot 239 read out as row 63,
minislots 130 to 239). The bench of the prediction revision takes at
most twelve runs, so its two runs of its own were joined into
``predict_phases`` (verification plan, section 6.3) to make room for
``last_cell``. The joined run fails on a tracking mutant and on two
register mutants that the old runs caught.

2. Flow
=======

Both revisions were laid out again from synthesis in the checkout, with
``build/`` a link to an empty folder, on 8 threads each. ``make
floorplan`` ran first, then ``make views`` and ``PREDICT_BASE_STAGES=
PREDICT_STAGE=views make predict`` side by side. The outline, pins and
macro places are made by the same floorplan scripts as in release 2.0.

The first tree of the base, built by its own tree script, read 351.3 ps
of insertion at the placement estimate against the 350 ps limit (skew
49.5 ps). Its latest pins were the classifier's registers and
``lv_level``, behind the classifier's gate, which drives 1,197 registers
over the height of the core. The prediction revision's tree rules
(split gates at the band boundary, delay chains started at their trunk
buffer, eight matching rounds) were written for that structure, so they
were moved from its patch into the base's tree script (commit
``1422847``), and both revisions were run again from the tree stage.
The base's tree then read 318.4 ps and 32.5 ps. The prediction
revision's tree came out as before the move, since its script content
did not change.

Then ``make signoff-base SIGNOFF_ARGS=--record`` and ``make
predict-signoff SIGNOFF_ARGS=--record`` ran at commit ``6a9ba0c``, and
``make record-figures RUN=last-cell-signoff`` wrote the pictures, the
track usage maps and the worst paths. The stage times are from the
stage logs, with the two revisions side by side.

=========================== ====================== ======================
Stage                       Base                   Prediction revision
=========================== ====================== ======================
Synthesis to placement      7 minutes              8 minutes
Routing                     38 minutes             43 minutes
ECO                         37 minutes             39 minutes
Final, GDS and views        3 minutes              4 minutes
``signoff`` and project     28 minutes             47 minutes
checks
=========================== ====================== ======================

3. Verdicts
===========

Both configurations passed:

.. code-block:: text

   SIGNOFF PASS tfm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfm_predict: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on both revisions, and each self-test failed
as it must. Their figures are given below.

========================================= ====================== ======================
Check                                     Base                   Prediction revision
========================================= ====================== ======================
Utilization (ECO database)                49.5% (48% to 52%)     54.5% (52% to 56%)
Region densities (ECO database)           46.2% to 60.6%         46.3% to 61.5%
Classifier region density                 32.9% (45%)            58.5% (65%)
core_clk insertion, skew (tree)           318.4 ps, 32.5 ps      325.7 ps, 52.6 ps
core_clk insertion, skew (final)          306.3 ps, 45.5 ps      313.8 ps, 61.2 ps
Scan shift                                16 of 16 chains        16 of 16 chains
Four-state reset                          pass                   pass (patched RTL)
SLVT share                                1.3% of 49,777 cells   1.0% of 55,142 cells
Floorplan, scan and settings              every item met         every item met
History banks on their own engines        pass                   not run (base check)
Abstract LEF in a trial top               257 of 257 pins, 0     257 of 257 pins, 0
Prediction floorplan equal to the base    not applicable         pass (self-test fails)
Pin comparison with the base              not applicable         0 differences
========================================= ====================== ======================

The outline and pins were also compared with release 2.0. Its floorplan
database was built again from the tag ``release-2.0`` in a scratch
worktree (``make floorplan``), and ``scripts/compare_pins.py`` found 0
differences against this run's base floorplan and final databases.

4. Timing, Clock and Power
==========================

The figures of ``signoff`` are given below.

================================= ======================== ========================
Figure                            Base                     Prediction revision
================================= ======================== ========================
Logic cells at synthesis          43,957                   48,712
Setup slack, SS (func / shift)    +30.3 ps / +59.7 ps      +9.9 ps / +9.9 ps
Hold slack, FF (func / shift)     +6.4 ps / +6.4 ps        +6.2 ps / +6.2 ps
Port skew at SS (core_clk)        21.3 ps (47.1 ps)        22.0 ps (47.1 ps)
Clock-pin slew at TT              37.7 ps (60 ps)          46.4 ps (60 ps)
Static IR drop, VDD / VSS         2.00% / 2.26%            1.99% / 2.27%
Power on the workload at TT       97.3 mW                  97.6 mW
Line and branch coverage          99.6%, 98.8%             99.3%, 98.2%
Mutants caught (all, control)     96.7%, 95%               93.3%, 95%
Router violations; DRC            0; pass (69 of 345       0; pass, the same way
                                  windows)
Wire length                       379,241 um               395,996 um
================================= ======================== ========================

The worst setup path of the base at SS runs from the core reset
synchronizer's second stage to the output port ``mask_data[57]``, and in
``shift`` from ``u_regs.block[4]`` to ``u_regs.overflow_count[106]``. That
of the prediction revision, in both modes, runs from
``u_regs.held_address[1]`` to ``persist_delta[5]``. The worst hold paths
at FF end at history bank 3 of engine 0 (base) and at statistics bank 5
(prediction revision). The mutant survivors are those that the
verification plan lists, and the prediction revision's third survivor is
the one that ``make predict-mutant-proof`` proves equivalent.

The stage figures are given below.

================================= ======================== ========================
Stage                             Base                     Prediction revision
================================= ======================== ========================
Global route, repaired            +25.9 ps, +1.0 ps        +25.3 ps, +8.2 ps
Detailed route                    0 violations             0 violations
Routed database (ECO view)        +32.7 ps, -5.1 ps        +17.9 ps, -1.6 ps
ECO round 1 (full reroute)        62 nets changed;         155 nets changed;
                                  +30.7 ps, +6.4 ps        +9.9 ps, +6.2 ps
================================= ======================== ========================

The base's hold buffers, counted by ``make hold-buffers``, fell with its
new tree: 1,828 at the tree, 2,529 routed and 2,556 on the ECO database,
against 2,040, 2,858 and 2,942 in run ``outline-signoff``. The
prediction revision's were not counted in this run.

5. Against Release 2.0
======================

The figures of release 2.0 come from run ``outline-signoff``.

=============================== ================== ================== ================== ==================
Item                            Base, 2.0          Base, now          Predict, 2.0       Predict, now
=============================== ================== ================== ================== ==================
Logic cells at synthesis        44,038             43,957             48,788             48,712
Utilization (ECO)               49.7%              49.5%              54.6%              54.5%
Setup, SS (func / shift)        +27.9 / +46.3 ps   +30.3 / +59.7 ps   +9.3 / +38.5 ps    +9.9 / +9.9 ps
Hold, FF                        +6.4 ps            +6.4 ps            +5.9 ps            +6.2 ps
Insertion, skew (tree)          345.8, 43.4 ps     318.4, 32.5 ps     347.4, 41.0 ps     325.7, 52.6 ps
Insertion, skew (final)         332.2, 55.2 ps     306.3, 45.5 ps     332.2, 55.3 ps     313.8, 61.2 ps
Power at TT                     97.0 mW            97.3 mW            97.7 mW            97.6 mW
IR drop, VDD / VSS              1.99% / 2.27%      2.00% / 2.26%      2.00% / 2.27%      1.99% / 2.27%
Router violations; DRC          0; pass            0; pass            0; pass            0; pass
=============================== ================== ================== ================== ==================

The prediction revision's tree now stands 24 ps inside the insertion
limit at the placement estimate, against 2.6 ps. Its skew at the final
database rose to 61.2 ps of the 80 ps limit, and its ``shift`` setup
slack fell to that of ``func``, since the worst path of both modes is
now the same register crossing.

6. Not Checked
==============

The engine 0 half of ``last_cell`` failed before the mend only in a
scratch variant of the case, because the bench stops at the first
mismatch. The partial reroute of the ECO's first round was not tried
again, so both first rounds rerouted every net. The history bank check
runs on the base alone. The DRC deck ran on 69 of the die's 345 windows,
as ``signoff`` draws them. No release run (``--release``) was made, and
no GDS or view was compared with release 2.0's.
