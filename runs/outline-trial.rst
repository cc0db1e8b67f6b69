.. ------------------------------------------------------------------
.. outline-trial.rst
.. First build in the outline derived again at 50%
.. ------------------------------------------------------------------

=====================================
Run outline-trial: Smaller Outline
=====================================

1. Flow
=======

Commit ``d33a912`` sets the core to 4,106 sites by 524 rows (221.724 x
141.480 um, die 226.044 x 145.800 um) and was cloned into an empty build
folder. The base was built through detailed routing, and the prediction
revision through its clock tree, on 8 threads each, side by side. The
base was stopped when its ECO stage began, since the fixes below changed
the flow. The databases served the floorplan review (design review,
section 4) and the first ECO reroute trial (run ``eco-reroute``).

2. Results
==========

The figures of both revisions are given below.

================================== ======================= =======================
Item                               Base                    Prediction revision
================================== ======================= =======================
Placed WNS at SS                   +4.2 ps                 +5.3 ps
Highest region density, placed     ingest 58.6%            ingest 59.0%
Classifier region density, placed  31.2% (limit 45%)       56.2% (limit 65%)
core_clk insertion, skew (tree)    **357.4 ps**, 46.4 ps   339.9 ps, 48.1 ps
Global route                       no overflow             not run
Setup, hold after repair (global)  +17.7 ps, +11.8 ps      not run
Detailed route                     0 violations, 26 min    not run
Routed database (ECO view)         +8.6 ps, +0.6 ps        not run
core_clk insertion, skew (routed)  339.2 ps, 51.6 ps       not run
================================== ======================= =======================

3. Findings
===========

The base tree missed the insertion limit at the placement estimate. In
delay matching, three BUFx4 stages ahead of engine 0's gate added 80 ps
where 72 ps was figured, so the gate's latest register came 9.4 ps past
the ceiling, the latest sink of the taps without delay. The rule that no
tap is delayed past the ceiling was applied to the figured delay only.
Delay matching now takes a stage back out of a tap whose measured latest
sink is past the ceiling.

Six test pins (``scan_en`` and five ``scan_in`` bits) stood beside history
bank 1's pin edge, one 0.04 um from the bank, because the typed range of
the test pins ended inside the bank's keep-out once the channels became
narrower. The range is now derived from tile 0's channel, and the
floorplan check fails a pin on the span of a keep-out. On this run's
placed database it reads:

.. code-block:: text

   FAIL pins of test on the bottom edge              35 pins, 8 misplaced scan_en {scan_in[0]} {scan_in[10]} {scan_in[11]}
   FAIL no pin beside a keep-out                     6 pins scan_en {scan_in[0]} {scan_in[10]} {scan_in[11]}

The second line is from the new check on the old placement, and the
first from the new range.

4. Not Checked
==============

The base's ECO, final, views and sign-off stages and the prediction
revision's stages after its clock tree were not run. The review's
figures for the prediction revision's tree come from a copy of the clock
report that wrote to a scratch folder.
