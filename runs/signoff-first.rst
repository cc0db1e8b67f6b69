.. ------------------------------------------------------------------
.. signoff-first.rst
.. First routed pass and its sign-off
.. ------------------------------------------------------------------

=========================================
Run route-first: First Routed Sign-off
=========================================

1. Flow
=======

The RTL is that of run ``place-select``. Synthesis, floorplan, placement
and the designed clock trunk of run ``cts-trunk`` were run by ``make``
in a scratch build folder, then global and detailed routing
(``flow/route.tcl``). The final stage, the GDS and the views were run on
that routed database in ``build/flow``, with the ECO stage left out, so
``eco.odb`` was a copy of ``routed.odb``. The commands were:

.. code-block:: text

   make route FLOW_BUILD=build/flow-dev/run2
   cp build/flow-dev/run2/routed.odb build/flow/routed.odb
   cp build/flow-dev/run2/routed.odb build/flow/eco.odb
   TFM_BUILD=build/flow openroad -no_init -exit flow/final.tcl
   TFM_BUILD=build/flow python3 flow/gds.py
   TFM_BUILD=build/flow TFM_CORNER=slow openroad -no_init -exit flow/views.tcl
   signoff run signoff/tfm.toml -j 8 --out build/signoff/tfm --only placement,macros,grid,
       routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,
       constrained,exceptions,size,structure,equiv,crossings

2. Routing
==========

Global routing had no overflow, and repair at global route left setup at
+10.0 ps and hold at -3.6 ps after 358 hold buffers. The busiest layers
were M2 (41.9% of its tracks) and M3 (33.8%). Detailed routing converged
in 33 minutes on 8 threads, with the violations of each pass listed
below.

============ ============
Pass         Violations
============ ============
0            15,440
1            1,993
2            1,133
3            18
4            0
============ ============

The routed wire length is 436,776 um with 580,885 vias, most of it on M3
(133,903 um), M2 and M6. The busiest 4.32 um tiles use 75% of the M4
tracks and 62% of the M3 tracks (``runs/route-first-congestion.png``,
made by ``flow/congestion_map.py`` from the final DEF). The layout is in
``runs/route-first.png``.

The final stage first stopped with DPL-0050, since the SLVT clock
buffers need fill of their own implant. Fill now comes in every flavour.
The clock buffers of the trunk had nets named like their instances,
which SPEF reads back as instance pins (STA-1652), so those 268 nets
lost their parasitics. The final and ECO stages now rename such nets
before extraction, and the trunk names its nets apart.

3. Measurements
===============

The project's own measurements on this pass are listed below.

=================================== ================= ==========================
Item                                Figure            Limit
=================================== ================= ==========================
core_clk insertion (final, SS)      427.6 ps          350 ps
core_clk skew (final, SS)           67.7 ps           80 ps
reg_clk insertion and skew          110.4 ps, 8.3 ps  none
Utilization (routed)                42.7%             50% at the outline
Engine 0, engine 1 densities        44.6%, 44.9%      65%
Statistics, writer, ingest          45.1%, 52.4%,     65%
                                    46.6%
Register, classifier densities      41.3%, 28.4%      65%, 45%
SLVT share                          2.3% of 56,039    35%
=================================== ================= ==========================

Utilization is 7,505 um2 of standard cells over 17,570 um2 of core less
macros. At 50% beside the same macros and at 1.6:1, the core would be
228.096 x 142.560 um (32,517 um2, die 232.416 x 146.880 um), against
237.006 x 147.960 um now.

4. Sign-off
===========

The sign-off command gave SIGNOFF FAIL with 14 checks passed. Placement,
size, structure, grid, equivalence, parasitics, corners, LVS, crossings,
macros, exceptions, SDC, power and the constraints passed, and the kit
has no antenna rules. The failing items and their figures are listed
below.

============================= ====================================================
Item                          Figure
============================= ====================================================
slack setup/func/SS           -13.8 ps, 3 endpoints, TNS -23.9 ps
                              (``u_stats.read_select[2]`` to ``u_stats.count_old[1]``)
slack hold/func and shift     -2.9 ps at SS, -4.0 ps at TT, -10.6 ps at FF
                              (``scan_in[8]`` to an SI pin of engine 1), 1 to 3
                              endpoints
electrical slew/func,shift    26 pins over 320 ps at SS, worst 504.9 ps at
                              ``_48650_/B`` (net ``_15450_``, a BUFx2 with
                              fanout 10), 2 pins at TT and FF
electrical port_buffers       16 ports (``scan_out[15:0]``) driven by their
                              test-mode AND gates with no buffer
clocks slew/func,shift/TT     84.1 ps against 60 ps at one clock pin
                              (``g_engine[0].u_engine.rd_overflow_map[219]``)
routing shorts                8, VSS rail on M2 at y 108.004 um against the M2
                              obstruction of each statistics bank
ir drop/VSS                   4.31% (30.2 mV) at the engine 0 row buffer,
                              against 3%; VDD 2.99% (20.9 mV) passed
============================= ====================================================

The sign-off figures of the clock are 355.9 ps mean arrival at SS and
76.2 ps skew, with port skew within its bound. Power is 100.2 mW on the
workload, of which 87.1 mW is in the macros. The worst setup and hold
path of each mode are in ``runs/signoff-first-paths.txt``.

5. Causes and Fixes
===================

The setup, hold, slew and port-buffer items are repaired by the ECO
stage on the routed database (``flow/eco.tcl``): the unbuffered output
ports get a buffer, ``repair_design`` and ``repair_timing`` run with the
unchanged cells locked, and only the nets whose pins changed are routed
again.

The shorts come from the floorplan. The statistics banks stand with
their lower edge on a row boundary (105.84 um in the core), where the
M2 rail of the row below touches their M2 obstruction. The rows under
each bank are to stop one row lower.

The VSS drop peaks at the row buffer of engine 0, which stands just
north of the band boundary and reaches the grid only through M4 to M5
vias over its 6 um height.

6. Not Checked
==============

The function checks (bench, coverage, mutants, gatesim), the RTL proof,
drc and the project checks were left out of this sign-off run for time.
The ECO stage was not part of this pass. Figures that touch the SRAMs
rest on their typical-only views and are estimates.
