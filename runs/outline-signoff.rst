.. ------------------------------------------------------------------
.. outline-signoff.rst
.. Both revisions built and signed off in the new outline
.. ------------------------------------------------------------------

==============================================
Run outline-signoff: Both Revisions Signed Off
==============================================

1. Flow
=======

Commit ``965aec7`` was cloned into an empty folder, ``build/`` was made a
link to an empty folder, and every stage of both revisions was built by
``make`` on 8 threads, as the flow's settings pin them. To keep the cores
busy, the stages were started as separate ``make`` targets: the base
through ``make cts``, ``make route`` and ``make views``, and the
prediction revision, once the base floorplan existed, through ``make
predict`` with ``PREDICT_BASE_STAGES=floorplan`` and ``PREDICT_STAGE``
set to ``cts``, ``route`` and ``views`` in turn. The prediction
revision's routing was held (SIGSTOP) for 6 minutes while the base's
detailed router ran, to stay within the machine's memory.

Before ``signoff``, the clone was brought to commit ``12a08cb``. The
commits between change only documents, run records, the record-figure
target, the track usage map and ``signoff/power_sources.toml``, none of
which a stage reads; ``sha256sum -c`` of every stage stamp of both
revisions passed at the new commit, so no stage was stale. Then ``make
signoff-base SIGNOFF_ARGS=--record`` and ``make predict-signoff
SIGNOFF_ARGS=--record`` ran, which is what ``make signoff`` runs, and
``make record-figures RUN=outline-signoff`` wrote the pictures, the
track usage maps and the worst paths.

The stages took about 2 hours: the base's synthesis to clock tree 11
minutes, its routing 38 minutes and its ECO 34 minutes, and the
prediction revision's routing 52 minutes and its ECO 56 minutes, with
the two revisions side by side. ``signoff`` and the project's scripts
took 20 minutes for the base and 33 minutes for the prediction revision.

2. Verdicts
===========

Both configurations passed:

.. code-block:: text

   SIGNOFF PASS tfm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfm_predict: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on both revisions, with its self-test failing
as it must. The base ran the checks of ``make signoff-base`` and the
prediction revision those of ``make predict-signoff``. Their figures are
given below.

========================================= ====================== ======================
Check                                     Base                   Prediction revision
========================================= ====================== ======================
Utilization (ECO database)                49.7% (48% to 52%)     54.6% (52% to 56%)
Region densities (ECO database)           46.0% to 61.4%         46.7% to 61.3%
Classifier region density                 32.5% (45%)            57.9% (65%)
core_clk insertion, skew (tree)           345.8 ps, 43.4 ps      347.4 ps, 41.0 ps
core_clk insertion, skew (final)          332.2 ps, 55.2 ps      332.2 ps, 55.3 ps
Scan shift                                16 of 16 chains        16 of 16 chains
Four-state reset                          pass                   pass (patched RTL)
SLVT share                                1.1%                   1.0%
Floorplan, scan and settings              every item met         every item met
History banks on their own engines        pass                   not run (base check)
Abstract LEF in a trial top               257 of 257 pins, 0     257 of 257 pins, 0
Prediction floorplan equal to the base    not applicable         pass (self-test fails)
Pin comparison with the base              not applicable         0 differences
========================================= ====================== ======================

The utilization check also prints the outline that its cells give at
50%: 31,297 um2 of core for the base's 6,894 um2 of cells, against
31,370 um2 built.

3. Timing, Clock and Power
==========================

The figures of ``signoff`` are given below.

================================= ======================== ========================
Figure                            Base                     Prediction revision
================================= ======================== ========================
Setup slack, SS (func / shift)    +27.9 ps / +46.3 ps      +9.3 ps / +38.5 ps
Hold slack, FF (func / shift)     +6.4 ps / +6.4 ps        +5.9 ps / +5.9 ps
Port skew at SS (core_clk)        23.7 ps (47.1 ps)        19.8 ps (47.1 ps)
Clock-pin slew at TT              41.8 ps (60 ps)          42.0 ps (60 ps)
Static IR drop, VDD / VSS         1.99% / 2.27%            2.00% / 2.27%
Power on the workload at TT       97.0 mW                  97.7 mW
Router violations; DRC            0; pass (69 of 345       0; pass, the same way
                                  windows)
Wire length                       391,304 um               416,738 um
================================= ======================== ========================

The worst setup path of the base at SS runs from statistics bank 1's SRAM
to ``u_stats.level_strong``, and that of the prediction revision from
statistics bank 3's SRAM to ``u_stats.hold_kept[11]``, in the strip under
the statistics banks. The worst hold path at FF of the base, the same in
both modes, runs from ``g_engine[0].u_engine.tile_bank[0]`` to history
bank 2, and that of the prediction revision from ``scan_in[8]`` to
``g_engine[1].u_engine.u_label.parent[42]``. The paths are in
``runs/outline-signoff-paths.txt`` and
``runs/outline-signoff-predict-paths.txt``.

The stage figures are given below.

================================= ======================== ========================
Stage                             Base                     Prediction revision
================================= ======================== ========================
Clock tree, after repair          +10.4 ps, +7.5 ps        2,160 hold buffers
                                  (2,040 hold buffers)
Global route                      no overflow, 22.7% used  no overflow, 24.2% used
Global route, repaired            +24.6 ps, +3.9 ps        +17.0 ps, +8.7 ps
Detailed route                    0 violations, 30 min     0 violations, 37 min
Routed database (ECO view)        +20.8 ps, -4.0 ps        +2.7 ps, -4.2 ps, 59 slew
ECO round 1 (full reroute)        +27.9 ps, +6.4 ps        -36.7 ps, +6.8 ps
ECO round 2                       not needed               +9.3 ps, +6.8 ps (5 cells
                                                           swapped to a faster Vt)
================================= ======================== ========================

In the prediction revision's first ECO round, repair figured +11.7 ps on
estimated wires, and the full reroute left -36.7 ps at
``u_stats.hold_kept[11]``, whose wires cross the busiest tiles of the
strip under the statistics banks. The second round mended it with
threshold-voltage swaps alone, which need no new wire.

4. Hold Buffers
===============

The hold buffers of each database are counted by ``make hold-buffers``
and ``make predict-hold-buffers``:

=========================== ====================== ======================
Database                    Base                   Prediction revision
=========================== ====================== ======================
Clock tree                  2,040                  2,160
Routed                      2,858                  3,014
ECO                         2,942                  3,055
=========================== ====================== ======================

The base's ECO database holds 1,313 at SRAM inputs, 798 at functional
registers, 829 at scan inputs and 2 on scan enable. The largest class by
clock relation is still SRAM inputs whose launch and capture hang on
different clock roots (821), mostly registers below engine 0's gate
feeding SRAMs on tap ``north1`` (356 on the routed database).

5. Track Usage
==============

``runs/outline-signoff-congestion.png`` and
``runs/outline-signoff-predict-congestion.png`` show the busiest layer of
each 1.08 um tile on the final DEF, with the macro outlines. The busiest
tiles lie in the strip under statistics banks 3 to 6 and above the row
buffers, as the floorplan review expected (design review, F6). The
per-layer figures at 1.08 um are given below. They read higher than the
4.32 um tiles of earlier records.

====== ============================== ==============================
Layer  Base (mean, 99th, max)         Prediction (mean, 99th, max)
====== ============================== ==============================
M2     9.0%, 41.0%, 72.6%             9.1%, 40.5%, 71.5%
M3     13.3%, 61.3%, 78.0%            13.8%, 61.4%, 78.1%
M4     9.6%, 69.1%, 91.7%             11.4%, 74.5%, 95.7%
M5     4.0%, 44.9%, 78.8%             4.9%, 53.5%, 82.4%
M6     17.9%, 59.3%, 82.6%            17.9%, 60.4%, 77.5%
M7     1.2%, 17.8%, 41.5%             1.4%, 18.7%, 47.4%
====== ============================== ==============================

6. Against Release 1.2
======================

The figures of release 1.2 come from runs ``views-signoff``,
``rebuild-signoff`` and ``split-clock-signoff``.

=============================== ================== ================== ================== ==================
Item                            Base, 1.2          Base, 2.0          Predict, 1.2       Predict, 2.0
=============================== ================== ================== ================== ==================
Die area                        33,854 um2         32,957 um2         33,854 um2         32,957 um2
Utilization (ECO)               46.7% (miss)       49.7%              51.0% (miss)       54.6%
Region densities                44.9% to 57.3%     46.0% to 61.4%     44.9% to 57.9%     46.7% to 61.3%
Classifier region density       30.4%              32.5%              53.8%              57.9%
Setup, SS (func / shift)        +26.6 / +64.4 ps   +27.9 / +46.3 ps   +25.3 / +34.6 ps   +9.3 / +38.5 ps
Hold, FF                        +5.7 ps            +6.4 ps            +7.7 ps            +5.9 ps
Insertion, skew (final)         332.2, 51.2 ps     332.2, 55.2 ps     314.9, 44.9 ps     332.2, 55.3 ps
Insertion, skew (tree)          339.7, 36.5 ps     345.8, 43.4 ps     325.4, 33.7 ps     347.4, 41.0 ps
Hold buffers (ECO)              2,634              2,942              2,620              3,055
Power at TT                     97.2 mW            97.0 mW            97.7 mW            97.7 mW
IR drop, VDD / VSS              1.95% / 2.22%      1.99% / 2.27%      1.95% / 2.22%      2.00% / 2.27%
Router violations; DRC          0; pass            0; pass            0; pass            0; pass
=============================== ================== ================== ================== ==================

Both utilization bands are now met, and ``signoff/pending`` is empty.
The smaller outline cost the prediction revision 16 ps of setup, and
both revisions about 300 to 450 more hold buffers and 6 to 14 ps of tree
insertion at the placement estimate, which now stands within 2.6 ps of
the limit on the prediction revision.

7. Not Checked
==============

The partial reroute of the ECO's first round was tried and stopped (run
``eco-reroute``), so both first rounds rerouted every net. The history
bank check runs on the base alone, as before. The DRC deck ran on 69 of
the die's 345 windows, as ``signoff`` draws them. No GDS or view of this
run was compared with an earlier one, since the outline changed.
