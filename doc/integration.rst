.. ------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip level
.. ------------------------------------------------------------------

=====================================
TFM Integration Notes
=====================================

1. Block
========

``tfm`` is a flat hard block in ASAP7 with signals and clocks on M1 to M7
and its supplies on M9 straps. It is delivered in two revisions. The base
revision is the design frozen at RTL freeze. The prediction revision adds
periodic-impulse prediction to the classifier (Specification, section
12) as an ECO of the base. Its floorplan stage reads the base floorplan
database, so the die, core, rows, pins, macro places and power grid are
those of the base, and only the standard cells, their wiring and the
register map differ. The built revision has 728 more flip-flops and
698 um2 more cells than the base (run ``last-cell-signoff``).

Release 2.0 has a smaller die than release 1.2 (231.336 x 146.340 um),
derived again at 50% utilization from the closed base (Specification,
section 13), and its views replace those of release 1.2. Every pin keeps
its side, layer and order. The bin and mask pins keep their heights and
``core_clk`` its x. The east edge moved 5.292 um west and the north edge
0.540 um south, the register pins 5.184 um west and the test pins 2.112
um west, so a chip floorplan made for release 1.2 must place the block
and its connections again.

Both revisions are built with two engines and hold the same 20 SRAM
macros (8 ``fakeram_256x64``, 8 ``fakeram_256x128``, 2 ``fakeram7_64x28``
and 2 ``fakeregfile_64x64``). The macros have timing views at the typical
corner only, so every timing figure that depends on them is an estimate.

The two revisions are compared below.

======================== ================================ ==================================
Item                     Base                             Predict
======================== ================================ ==================================
Die                      226.044 x 145.800 um             Same
Core                     221.724 x 141.480 um             Same
Pins, macros, M8 and M9  Sections 1, 2 and 6              Same
``ID`` register          ``0x7F4D0024``                   ``0x7F4D0124``
Registers 0x800 to 0x8FF Read 0, writes ignored           Prediction registers (section 7)
Utilization band         48% to 52%, 49.7% built          52% to 56%, 54.6% built
Sources                  ``rtl/``, ``design.json``        ``build/predict/src``,
                                                          ``eco/design_predict.json``
Build folder             ``build/flow``                   ``build/predict/flow``
Sign-off                 ``make signoff-base``            ``make predict-signoff``
======================== ================================ ==================================

Three checks hold the revision to the base. The floorplan stage of the
prediction revision fails on any difference from the base floorplan in
die, core, rows, tracks, keep-outs, macros, pins, taps or grid. Its
sign-off configuration (``signoff/tfm_predict.toml``) holds the pins,
their order on each edge, the outline and the V7 to M9 mesh to the base
final database. ``make compare-pins`` compares every pin of both final
databases and writes ``runs/pin_comparison.rst``.

The port timing is not the same in both revisions, because the logic
behind the pins differs. At the slow corner the clock-to-output of
``bin_ready`` is 495.9 ps in the base and 425.5 ps in the prediction
revision, and that of ``mask_valid`` 618.4 ps and 616.2 ps (Liberty views
of run ``last-cell-signoff``, smallest load and input slew). Chip timing must therefore
be closed with the views of the revision that is placed.

2. Pins
=======

The pin sides follow the data flow from west to east. The pins are listed
below by side and group. The extent runs along the edge from the first to
the last pin of the group, in die coordinates from the lower-left corner
of the die, as the LEF abstract of run ``last-cell-signoff`` gives it.

====== ========= ========================================== ===== ===== ====================
Side   Group     Pins                                       Count Layer Extent (um)
====== ========= ========================================== ===== ===== ====================
West   Bin link  ``bin_valid``, ``bin_data[63:0]``,         70    M4    y 88.464 to 101.736
                 ``bin_channel[2:0]``, ``bin_last``,
                 ``bin_ready``
East   Mask link ``mask_valid``, ``mask_data[63:0]``,       70    M4    y 88.464 to 101.736
                 ``mask_channel[2:0]``, ``mask_last``,
                 ``mask_ready``
North  Register  ``reg_clk``, ``reg_rst_n``, ``reg_req``,   81    M5    x 190.992 to 206.376
                 ``reg_write``, ``reg_addr[11:0]``,
                 ``reg_wdata[31:0]``, ``reg_ack``,
                 ``reg_rdata[31:0]``
South  Clock     ``core_clk``                               1     M5    x 20.332 to 20.396
South  Test      ``core_rst_n``, ``test_mode``,             35    M5    x 32.208 to 38.760
                 ``scan_en``, ``scan_in[15:0]``,
                 ``scan_out[15:0]``
Face   Supply    ``VDD``, ``VSS``                           2     M9    Straps over the core
====== ========= ========================================== ===== ===== ====================

The bin and mask links use the upper part of the west and east edges,
beside the ingest and the classifier in the north band. The register
pins stand over the register block in the north-east corner. The pin
placer may set each signal pin anywhere in its group's region (y 88.400
to 141.640 um on the west and east edges, x 190.884 to 221.884 um on the
north edge and x 21.880 to 38.872 um on the south edge), at least 4
tracks from the next, and it packs them toward one end, so the extents
above are narrower. Every signal pin is a 0.024 x 0.084 um stub on the
edge, and the pins stand 0.192 um apart. ``core_clk`` is placed by itself
at the south-west corner, centered at x 20.364 um, just east of history
bank 0, where the clock trunk of the block starts, and has a larger shape
(0.064 x 0.384 um) than the other pins. The chip's clock spine should
end there. The LEF gives every pin ``USE SIGNAL``, ``core_clk`` included.

3. Clocks and Port Budgets
==========================

The clocks are listed below. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on both clocks in both modes.

============ ======================= ======== ======= ===============================
Clock        Pin                     func     shift   Flip-flops
============ ======================= ======== ======= ===============================
``core_clk`` South edge, x 20.364 um 941 ps   10 ns   Core, scan chains 0 to 14
``reg_clk``  North edge              10 ns    10 ns   Register shell, scan chain 15
============ ======================= ======== ======= ===============================

``core_clk`` and ``reg_clk`` are asynchronous, and every crossing between
them is inside the block. The register request and acknowledge each pass
a two-stage synchronizer, and the held address, write data and read data
are sampled only when qualified by them. The block's SDC bounds these
paths with a 941 ps maximum delay that ignores clock latency and drops
their hold checks. Every port is timed to one clock alone, so the chip
level must declare the two clocks asynchronous at the block and must not
time paths between them through it. A chip-level run that times the
block flat from its netlist must keep those bounds. A
``set_clock_groups -asynchronous`` on the two clocks removes every path
between them, the block's own crossings included, unless it is given
with ``-allow_paths``.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin, so the chip level times the links against that
arrival. The budgets of the SDC are listed below. The minimum delay of
every port is 0 ps. The Liberty views count from the clock pin with the
tree included (``max_clock_tree_path`` of ``core_clk`` is 301.0 ps at the
slow corner in the base), so a chip session that reads them must not add
the block's clock arrival again.

========= ======================================= ========== ========== ========== ==========
Clock     Ports                                   Input,     Input,     Output,    Output,
                                                  func       shift      func       shift
========= ======================================= ========== ========== ========== ==========
core_clk  ``bin_valid``, ``bin_data``,            420 ps     420 ps
          ``bin_channel``, ``bin_last``
core_clk  ``bin_ready``                                                 420 ps     420 ps
core_clk  ``mask_ready``                          470 ps     470 ps
core_clk  ``mask_valid``, ``mask_data``,                                470 ps     470 ps
          ``mask_channel``, ``mask_last``
reg_clk   ``reg_req``, ``reg_write``,             4.5 ns     4.5 ns
          ``reg_addr``, ``reg_wdata``
reg_clk   ``reg_ack``, ``reg_rdata``                                    4.5 ns     4.5 ns
core_clk  ``test_mode``, ``scan_en``,             420 ps     4.5 ns
          ``scan_in[14:0]``
core_clk  ``scan_out[14:0]``                                            470 ps     4.5 ns
reg_clk   ``scan_in[15]``                         420 ps     4.5 ns
reg_clk   ``scan_out[15]``                                              470 ps     4.5 ns
========= ======================================= ========== ========== ========== ==========

Every output is loaded with 4 fF, except the mask link outputs (5 fF) and
``bin_ready`` (2 fF) in both modes. For its own sign-off the block drives
every input with a ``BUFx2_ASAP7_75t_R``. The timing views are written
without that driving cell, which the chip level adds back as its real
driver. A chip session that reads ``tfm_func.sdc`` or ``tfm_shift.sdc``
without the driving cell sets the Tcl variable
``::tfm_view_without_drivers`` first. Cell and wire delays carry derates of 0.95 and 1.05, and the SRAM
and register-file cells 0.90 and 1.10 because of their typical-only views.

The clock tree of the block has a target of at most 350 ps of insertion
and 80 ps of skew at the slow corner (Specification, section 14). On
the final databases of run ``last-cell-signoff`` the base reads 306.3 ps
and 45.5 ps, and the prediction revision 313.8 ps and 61.2 ps.

4. Resets
=========

Both resets are active low, asynchronous at the pins and synchronized
inside, at assertion and at release, by two-stage synchronizers. In
``func`` the SDC bounds each reset pin by a 941 ps maximum delay to the
first synchronizer stage and has no hold check on it, so the pins may
change at any time. The minimum lengths are given below, with the clocks
running.

============== =================== =================================
Reset          Minimum low time    Outputs held low
============== =================== =================================
``core_rst_n`` 64 core_clk cycles  ``bin_ready``, ``mask_valid``
``reg_rst_n``  4 reg_clk cycles    ``reg_ack``
============== =================== =================================

The outputs of a domain are low from the third rising edge of its clock
after its reset pin falls. ``bin_ready`` rises at the fourth rising edge
of ``core_clk`` after ``core_rst_n`` rises. A reset of the register shell
alone leaves the core configured and running. In the prediction revision
a core reset also clears the tracking state of every channel and the hit
and miss counters, and a shell reset alone changes neither.

5. Modes and Scan
=================

The block has two modes, set by two static pins as listed below.

====== ============= =========== ============ ================= ==================
Mode   ``test_mode`` ``scan_en`` ``core_clk`` Resets            SDC
====== ============= =========== ============ ================= ==================
func   0             0           941 ps       From the pins     ``tfm_func.sdc``
shift  1             1           10 ns        Held high         ``tfm_shift.sdc``
====== ============= =========== ============ ================= ==================

In mission mode both pins are tied low. In ``shift`` every clock gate is
open through its test enable and the reset synchronizers are bypassed.
The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds
the ``reg_clk`` flip-flops and chains 0 to 14 the ``core_clk``
flip-flops, so no chain crosses a clock. Only the reset synchronizer
flip-flops are left out of the chains. ``scan_out`` is 0 while
``test_mode`` is 0.

The chains are stitched after global placement, so they exist only in
the netlist view. In the RTL each ``scan_out[i]`` is ``scan_in[i]`` gated
by ``test_mode``, and chip-level pattern simulation must use ``tfm.v``.
The kit's scan flip-flop has only an inverted output, so each stage
inverts the shifted bit and a chain of odd length delivers its input
inverted. The chain order, clock and length of every chain are written
to ``reports/scan_chains.txt`` in the build folder of each revision. The
prediction revision has more flip-flops, so its chain lengths differ from
the base, and the test program must use the file of its own revision.

6. Supply Pins and Feed Points
==============================

The supply pins are the M9 straps of the grid. They run north to south
over the whole core, VSS and VDD alternating every 3 um, and the M8
straps under them have the same width and pitch. The straps are listed
below, with strap centers counted from the west edge of the core (x =
2.160 um on the die).

====== ===== ======= ========= ================ ======
Net    Layer Width   Pitch     First center     Straps
====== ===== ======= ========= ================ ======
VSS    M9    1.6 um  6 um      3 um             37
VDD    M9    1.6 um  6 um      6 um             36
====== ===== ======= ========= ================ ======

The static drop is computed with the chip's bumps as feed points. Each
rail has a bump every 50 um in both directions, starting at (25, 25) um
of the die for VDD and at (50, 25) um for VSS. A bump is modeled as a 16
um pad with four feed points (2 um and 6 um either side of its center) on
each strap of its net under the pad, which covers two or three straps.
The frozen die therefore has 15 VDD and 12 VSS bumps. ``make
power-sources`` writes the feed points from the floorplan database, and
both sign-off configurations read them from
``signoff/power_sources.toml``. The macros are loaded with 1.5 mW for
each 256x128, 1.0 mW for each 256x64 and 0.4 mW for each smaller macro.

The limit is 3% on each rail. It is the block's share, and the chip's own
drop adds to it. The figure holds only for a chip whose bumps stand at
this pitch over the block, and other bump positions need the drop to be
computed again. The drop of each revision in run ``last-cell-signoff`` is
given below. It rests on the stated macro powers, so it is an estimate.

========== ======== ======== ================================================
Revision   VDD      VSS      Worst point
========== ======== ======== ================================================
Base       2.00%    2.26%    VSS, 15.8 mV at engine 0's row buffer SRAM
Predict    1.99%    2.27%    VSS, 15.9 mV at engine 0's row buffer SRAM
========== ======== ======== ================================================

The workload run gives 97.3 mW at the typical corner for the base and
97.6 mW for the prediction revision (run ``last-cell-signoff``). Of the
base's figure 87.1 mW is the macros' power from their Liberty views, so
both figures are estimates.

7. Register Map
===============

The register maps of the two revisions differ only in the places listed
below. Every other register is the same in both (Interface Datasheet,
section 4.2), and every access is acknowledged in both revisions. The
``ID`` values are those of the built configuration, with two engines.

============ =================== ============================ ==================================
Address      Register            Base                         Predict
============ =================== ============================ ==================================
0x000        ``ID`` bit 8        0, reads ``0x7F4D0024``      1, reads ``0x7F4D0124``
0x800        ``PREDICT_CONTROL`` Read 0, writes ignored       RW, reset 0, [0] predict_enable
0x810+c      ``TRACK_STATE``     Read 0, writes ignored       RO, tracking state of channel c
0x818+c      ``TRACK_SPAN``      Read 0, writes ignored       RO, span of the last event
0x820+c      ``HIT_COUNT``       Read 0, writes ignored       RC, hits of channel c
0x828+c      ``MISS_COUNT``      Read 0, writes ignored       RC, misses of channel c
Other        0x800 to 0x8FF      Read 0, writes ignored       Read 0, writes ignored
============ =================== ============================ ==================================

Software tells the revisions apart by bit 8 of ``ID``. While
``predict_enable`` is 0, its value after a core reset, the masks of the
prediction revision equal those of the base exactly, so the prediction
revision can stand in for the base without a change of software.

8. Views
========

``make views`` builds the views of the base revision in ``build/flow``.
``make predict`` builds those of the prediction revision in
``build/predict/flow``. It first makes the patched sources and the base
floorplan and final databases, then runs the same stages with the design
file ``eco/design_predict.json``, the floorplan stage
``eco/predict_floorplan.tcl`` and ``TFM_REVISION=predict``. The views of the
revision must be built through ``make predict``, because ``make views``
with the build folder alone would build the base design in that folder.

The views are listed below. Paths are relative to the build folder of the
revision, and the file names are the same in both.

================== ===================================== ======================================
View               File                                  Written by
================== ===================================== ======================================
Layout             ``final.gds``                         ``flow/gds.py``, from ``final.def``
Abstract           ``views/tfm.lef``                     ``flow/views.tcl``, typical session,
                                                         and ``flow/lef_cutouts.py``
Timing             ``views/tfm_slow.lib``,               ``flow/views.tcl``, one session a
                   ``views/tfm_typical.lib``,            corner
                   ``views/tfm_fast.lib``
Netlist            ``views/tfm.v``                       Copy of ``final.v`` (``flow/final.tcl``)
Netlist, supplies  ``final_pg.v``                        ``flow/final.tcl``
Parasitics         ``views/tfm_slow.spef``,              ``flow/views.tcl``, one session a
                   ``views/tfm_typical.spef``,           corner
                   ``views/tfm_fast.spef``
Constraints        ``views/tfm_func.sdc``,               Copy of ``constraints/``
                   ``views/tfm_shift.sdc``,
                   ``views/tfm_common.sdc``
Scan chains        ``reports/scan_chains.txt``           ``flow/scan_stitch.tcl``
================== ===================================== ======================================

The GDS stays beside the final database and is not copied into
``views``. The fake SRAM cells are empty in it, because the kit has no
layout for them, and the chip's stream-out must supply them.

The abstract covers every layer from M1 to M9 with obstructions over
the whole block, so the chip can route over the block on no layer. Around
each signal pin, on the pin's layer and the routing layers next to it, a
window of eight routing pitches holds the block's real shapes instead of
the cover, which leaves room for the chip's access via. The supply straps
are open on M9. ``make check-lef-access`` places the abstract in a trial
top on the track grid, 34.56 um from its corner (a whole number of
sites, rows and pitches), connects every signal pin to a port of its own
and routes them. It must give an access point on every pin and 0
violations. A chip must likewise place the block on the track grid, or
its pins fall between tracks.

Each Liberty view is written in a session of its own with one corner
loaded, from ``tfm_func.sdc`` without the input driving cells. It
therefore holds the ``func`` timing alone, and ``shift`` is timed at the
chip level from the netlist, the SPEF and ``tfm_shift.sdc``. The
libraries are named ``tfm_slow``, ``tfm_typical`` and ``tfm_fast`` in
both revisions, and the cell is ``tfm`` in every view, so a chip session
loads the views of one revision only. The corners are those of the kit's
libraries, listed below.

=============== ======== ============= ===================
Library         Corner   Voltage       Temperature
=============== ======== ============= ===================
``tfm_slow``    SS       0.63 V        100 C
``tfm_typical`` TT       0.70 V        25 C
``tfm_fast``    FF       0.77 V        0 C
=============== ======== ============= ===================

The cell's area in each Liberty view is the die area (32,957.2 um2), and
``VDD`` and ``VSS`` are ``pg_pin`` groups with a voltage map, so the
signal pins of the Liberty views match ``tfm.v``, which has no supply
ports. ``final_pg.v`` has the supply ports and the LEF has them as power
and ground pins.

The scan chain file names each flip-flop as the database does, with
brackets escaped by a backslash (``u_ingest.outer\[1\]\[28\]$_DFF_P_``),
while ``tfm.v`` uses Verilog escaped names (``\u_ingest.outer[1][28]$_DFF_P_``),
so the test program converts them.

The kit's extraction rules hold a single RC model, and every corner is
extracted with it, so the three SPEF files carry the same parasitics.
``tfm_func.sdc`` and ``tfm_shift.sdc`` each read ``tfm_common.sdc`` from
their own folder, and ``tfm_common.sdc`` reads ``/opt/signoff/sdc.tcl``
for the mean clock arrival. The three files must stay together, and a
chip session outside this machine must provide that procedure. The
constraint files are the same for both revisions.

``make signoff-base`` and ``make predict-signoff`` rebuild the views of
their revision and sign it off, and ``make signoff`` signs off both, the
base first, each to its own verdict.
