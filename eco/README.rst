.. ------------------------------------------------------------------
.. README.rst
.. Prediction revision as an ECO of the frozen mapper
.. ------------------------------------------------------------------

=====================================
TFM Prediction Revision
=====================================

1. Design
=========

The prediction revision adds periodic-impulse prediction to the classifier
(Specification, section 12). It is an ECO of the frozen base revision. The
base RTL, testbench, model, test cases and flow scripts stay exactly as
they are, so that make still rebuilds the base database, and every change
of the revision is a patch in this folder. The revision is implemented in
the base outline, with the same pins, macro places, rows and power grid.

2. Patches
==========

``make predict-src`` copies ``rtl``, ``tb``, ``model``, ``tests``,
``macros``, ``flow``, ``constraints`` and ``design.json`` into
``build/predict/src`` and applies every
``eco/*.patch`` to the copy with ``patch -p1``, in name order. The copy is
made again whenever a frozen source or a patch changes. Each patch holds
one kind of change, as the table below shows.

============== ==========================================
Patch          Changes
============== ==========================================
10-rtl.patch   RTL of the classifier, history writer, register block and top
20-model.patch Reference model
30-cases.patch Test cases
40-tb.patch    Testbench
============== ==========================================

A patch is written with ``diff -ruN`` between a pristine copy and the
changed one, with paths such as ``a/rtl/tfm_classify.sv`` and
``b/rtl/tfm_classify.sv``. The design file ``eco/design_predict.json``
names the patched sources in ``build/predict/src``. Its bench list holds
every base run and the run ``predict_phases`` of the revision, twelve
runs in all, which is the most that the sign-off bench takes.

The folder ``eco/retired`` holds a patch that make no longer applies.
``50-clock.patch`` gave the revision's clock-tree stage the split clock
gates and the delay-chain rules that the base flow now has
(Specification, section 14). It applies at commit ``22376c4``, the last
at which ``make predict`` applied it.

3. Implementation
=================

``make predict`` first makes the patched copy and the base floorplan and
final databases, then runs the base flow again in ``build/predict/flow``
with the design file of the revision and its own floorplan stage. Every
stage after the floorplan is the script of the base, and each writes its
checkpoint as at base.

The floorplan stage ``eco/predict_floorplan.tcl`` opens the patched
netlist and reads the base floorplan database as DEF, which sets the die,
core, rows, tracks, pins, pin-edge keep-outs and macro places. Standard
cells and nets are left out of that DEF, because the reader fails on a net
that names a cell which the new netlist lacks. Taps and the power grid are
then built again by the base commands on the same rows. The partial
blockage that kept the classifier region free at base is not carried over,
since the revision fills that region up to the common 65% density limit.

The stage compares its result with the base floorplan and fails on any of
the differences listed below, without writing ``floorplan.odb``.

================== ==========================================
Item               Must equal the base
================== ==========================================
Die and core       Boxes
Rows               Name, origin, orientation and site count
Tracks             Every grid of every layer
Keep-outs          Hard placement blockages
Macros             Name, master, place, orientation, fixed
Pins               Every shape of every pin, supplies included
Taps               Places
Power grid         Every wire and via of VDD and VSS
================== ==========================================

The make variables below select the base and the extent of a run.

======================= ======================= ==========================================
Variable                Default                 Use
======================= ======================= ==========================================
``PREDICT_BASE``        ``build/flow``          Base build holding ``floorplan.odb`` and ``final.odb``
``PREDICT_BASE_STAGES`` ``floorplan final``     Base stages made first (empty for none)
``PREDICT_STAGE``       ``final``               Last stage of the revision
======================= ======================= ==========================================

``make predict-floorplan-selftest`` runs the floorplan stage with one
macro moved by a site and one pin stripped of its shapes, and passes only
when the stage fails.

4. Sign-off
===========

``make predict-signoff`` runs ``signoff run signoff/tfm_predict.toml``,
then the project's own checks on the revision's databases, each to its
end. The target fails if any of them failed. The configuration includes
the locked limits of the revision and has a ``[frozen]`` table that holds
the pins, their order on each edge, the outline and the M8 and M9 mesh to
the base final database. The project's checks are listed below.

======================= ============================== ==========================================
Check                   Database                       Target
======================= ============================== ==========================================
``predict-four-state``  patched RTL                    No control output unknown after reset
``scan-shift``          ``final.odb``                  Every chain shifts
``clock-report``        ``cts.odb``, ``final.odb``     Insertion and skew
``vt-share``            ``final.odb``                  SLVT share
``check-utilization``   ``eco.odb``                    52% to 56%, region densities
``check-floorplan``     ``placed.odb``                 Floorplan and scan targets
``compare-pins``        both ``final.odb``             Outline and pins unchanged
======================= ============================== ==========================================

The four-state script reads ``design.json`` at its project root, so
``predict-four-state`` runs the base target in ``build/predict/four_state``,
whose sources are links into the patched copy. Both checks that use the
region limits run with ``TFM_REVISION=predict``, which sets the classifier
region to 65%. ``check-history-tiles`` reads ``build/flow/placed.odb`` by
name and is run at base only.

``make compare-pins`` reads both final databases with the Python of
OpenROAD and writes ``runs/pin_comparison.rst``, which lists the die and
core boxes and every pin of both revisions with its direction, layers and
shapes. It fails on any difference or a missing database.

``make signoff`` signs off both revisions, the base first, each to its own
verdict; ``make signoff-base`` signs off the base alone.
