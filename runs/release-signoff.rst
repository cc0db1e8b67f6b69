.. ------------------------------------------------------------------
.. release-signoff.rst
.. Release 2.0: both revisions rebuilt from empty and judged at the release bars
.. ------------------------------------------------------------------

====================================================
Run release-signoff: Release Bars Passed on Both
====================================================

1. Flow
=======

A new checkout of commit ``63e7e22`` was made, ``build/`` was made a
link to an empty folder, and every stage of both revisions was built by
``make`` on 8 threads. The base floorplan was made first with ``make
floorplan``. Then ``make views`` (base) and ``PREDICT_BASE_STAGES=
PREDICT_STAGE=views make predict`` (prediction revision) ran side by
side. Commit ``63e7e22`` differs from commit ``965aec7`` of run
``outline-signoff`` only in documents, run records, the record-figure
target, the track usage map and ``signoff/power_sources.toml``.

Then ``make signoff-base SIGNOFF_ARGS=--release`` and, once the
prediction revision's views existed, ``make predict-signoff
SIGNOFF_ARGS=--release`` ran. The release bars compare every recorded
figure with ``runs/signoff.csv``, which run ``outline-signoff`` wrote.
``signoff`` refuses ``--record`` together with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your
own"), so this run wrote no record.

The stages took longer than in run ``outline-signoff`` on this machine,
with the two revisions side by side. The times below are from the
stage logs.

=========================== ====================== ======================
Stage                       Base                   Prediction revision
=========================== ====================== ======================
Synthesis to clock tree     16 minutes             17 minutes
Routing                     99 minutes             120 minutes
ECO                         100 minutes            162 minutes
Final, GDS and views        5 minutes              6 minutes
``signoff`` and project     43 minutes             58 minutes
checks
=========================== ====================== ======================

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS tfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfm_predict: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``"release": true``. The record check passed with
every recorded figure (20 of 20 for the base, 20 of 20 for the
prediction revision) within its tolerance of run ``outline-signoff``'s.
Every project check of ``make signoff-base`` and ``make predict-signoff``
passed, and each self-test failed as it must.

3. Repetition of Run outline-signoff
====================================

Every figure that this run printed equals run ``outline-signoff``'s to
its last digit. The figures compared are listed below.

====================================== ======================== ========================
Figure                                 Base                     Prediction revision
====================================== ======================== ========================
Routed database (ECO view)             +20.8 ps, -4.0 ps        +2.7 ps, -4.2 ps, 59 slew
ECO round 1                            180 nets changed;        93 nets changed;
                                       +27.9 ps, +6.4 ps        -36.7 ps, +6.8 ps
ECO round 2                            not needed               0 nets changed (5 Vt
                                                                swaps); +9.3 ps, +6.8 ps
Setup, hold (``signoff``)              +27.9 ps, +6.4 ps        +9.3 ps, +5.9 ps
Clock tree database                    345.8 ps, 43.4 ps        347.4 ps, 41.0 ps
Final database                         332.2 ps, 55.2 ps        332.2 ps, 55.3 ps
Utilization (ECO database)             49.7%                    54.6%
Region densities                       46.0% to 61.4%,          46.7% to 61.3%,
                                       classifier 32.5%         classifier 57.9%
SLVT share                             1.1% of 50,322 cells     1.0% of 55,355 cells
Power on the workload at TT            97.028 mW                97.741 mW
Wire length                            391,304 um               416,738 um
====================================== ======================== ========================

Runs on this flow repeat at the pinned thread count, so the layouts,
pictures, track usage maps and worst paths of run ``outline-signoff``
stand for this run, and no new pictures were committed.

4. Hand-off Views
=================

The first 16 hex digits of the SHA-256 of each text view are given
below, so that a later rebuild can be compared with this one. The GDS
files are not hashed, since their library and structure records carry
the time at which they were written.

=========================== ====================== ======================
View                        Base                   Prediction revision
=========================== ====================== ======================
``views/tfm.lef``           ``baff5fffc42c338b``   ``c9f3a8d3affc12fe``
``views/tfm.v``             ``090df10230be531a``   ``4e23750e9f29d57b``
``views/tfm_slow.lib``      ``0a2cf92f71308b16``   ``732dfd801d4d03de``
``views/tfm_typical.lib``   ``aa6399f6f54fcb02``   ``01b14e6a63a2363d``
``views/tfm_fast.lib``      ``203e9f7f93226ba2``   ``1537f64e8f04ed52``
=========================== ====================== ======================

The views were not compared with run ``outline-signoff``'s, whose build
is gone. Each Liberty view was written in a session of its own corner,
from the constraints without driving cells (``flow/views.tcl``).

5. Not Checked
==============

The ECO's first round still rerouted every net in both revisions. No GDS
was compared with an earlier one. The DRC deck ran on the windows that
``signoff`` draws, as in every run.
