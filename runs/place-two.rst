.. ------------------------------------------------------------------
.. place-two.rst
.. First placements of the full RTL
.. ------------------------------------------------------------------

==================================
Run place-two: First Placements
==================================

1. Result
=========

The two-engine RTL places legally in the planned outline of 237.006 x
147.96 um with every floorplan and scan item of ``scripts/check_floorplan.tcl``
met. Setup at the slow corner, with ideal clocks, scan flip-flops, the clock
gates, 5% derates (10% on the SRAMs) and 28 ps of uncertainty, misses by
194.7 ps on 16 endpoints. Fifteen of them are in the statistics unit, so
the placed target of -47 ps waits on the RTL. The layout picture is
``place-two-engines.png`` (macros blue, scan flip-flops green, other cells
grey, pin-edge halos yellow).

The figures of the runs that led here are listed below. The first four used
the four-engine RTL.

============== ========= ========== ============ ============ ==========================================
Run            WNS (ps)  TNS (ps)   Cells (um2)  Utilization  Outcome
============== ========= ========== ============ ============ ==========================================
place-td       n/a       n/a        n/a          n/a          stopped, RSZ-0025
place-rows     n/a       n/a        n/a          n/a          stopped, DPL-0033
place-channels n/a       n/a        n/a          n/a          stopped, DPL-0036
place-four     -188.8    -2446.1    9,346        55.2%        legal
place-two      -194.7    -2071.1    6,842        38.9%        legal, all floorplan items met
============== ========= ========== ============ ============ ==========================================

2. Causes and fixes
===================

Timing-driven global placement spent 14 of the 17 minutes of the stage in
its virtual rebuffering, which repeats for each reweighting step. The stage
now places for wire length and routability alone and repairs setup after
the stitch, which takes the whole stage to under 2 minutes.

``repair_design -max_utilization 70`` stopped at once (RSZ-0025), because
the resizer counts the macros into the utilization. The limit is now 90%
of the core, which leaves the standard cells well over twice their area.

The first halos were hard blockages along each pin edge over full rows.
Taps and endcaps then stood inside them and failed the in-row check
(DPL-0033, 4,672 cells). Rows are now cut back from each pin edge by the
halo, and a hard blockage over the same strip tells the global placer.

With a 5 um pair channel and 1.5 um halos on both sides, the statistics
pair channels kept 2 um of rows, and 27 cells of the statistics pipeline
could not be legalized (DPL-0036). The halo is now 1.026 um and the pair
channel 6 um, which leaves 3.9 um of rows, and detailed placement may move
a cell as far as it needs.

The classifier region filled to 58% with cells of its neighbours. A
partial blockage of 55% over the region during global placement keeps it
for the prediction logic. It is removed before detailed placement, which
otherwise did not finish in 8 minutes.

3. Worst path
=============

The worst path is inside the statistics update, from ``u_stats.mean_old``
through about 30 cells to the write data of bank 0.

::

   Startpoint: u_stats.mean_old[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_stats.g_bank[0].u_bank.write_data[55]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout  Delay   Time   Description
   -------------------------------------------------------------
             0.0    0.0   clock core_clk (rise edge)
             0.0    0.0   clock network delay (ideal)
             0.0    0.0 ^ u_stats.mean_old[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   86.5   86.5 ^ u_stats.mean_old[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4   65.5  152.0 ^ rebuffer1815/Y (BUFx2_ASAP7_75t_L)
        3   64.8  216.8 v _58517_/Y (INVx1_ASAP7_75t_L)
        2   74.7  291.5 ^ _58528_/Y (XOR2x2_ASAP7_75t_L)
        1   18.2  309.7 v _58529_/Y (NOR2x1_ASAP7_75t_L)
        2   55.0  364.7 v _58530_/Y (AO21x1_ASAP7_75t_L)
        1   25.7  390.5 ^ _58539_/Y (OAI21x1_ASAP7_75t_L)
        1   31.2  421.6 v _58540_/Y (NAND2x1_ASAP7_75t_L)
        2   59.1  480.8 ^ _58541_/Y (INVx1_ASAP7_75t_L)
        2   42.9  523.7 v _58544_/Y (OAI21x1_ASAP7_75t_L)
        2   56.3  580.0 ^ _58545_/Y (INVx1_ASAP7_75t_L)
        1   25.2  605.2 v _58557_/Y (AOI21x1_ASAP7_75t_L)
        2   45.4  650.6 ^ _58562_/Y (OAI21x1_ASAP7_75t_SL)
        1   16.8  667.4 v _58565_/Y (OAI21x1_ASAP7_75t_SL)
        2   32.0  699.4 v rebuffer1848/Y (BUFx6f_ASAP7_75t_L)
        2   31.5  730.9 ^ _58566_/Y (NOR3x2_ASAP7_75t_SL)
        2   21.7  752.7 v _58567_/Y (NOR2x2_ASAP7_75t_SL)
        3   35.9  788.6 ^ _58577_/Y (OAI21x1_ASAP7_75t_SL)
        1   34.3  822.9 ^ rebuffer1828/Y (BUFx2_ASAP7_75t_L)
        3   48.8  871.7 v _58604_/Y (XNOR2x2_ASAP7_75t_L)
        1   45.2  916.9 ^ _62924_/Y (XOR2x2_ASAP7_75t_L)
        2   17.8  934.7 v _62925_/Y (AOI21x1_ASAP7_75t_L)
        1   25.1  959.7 ^ _62962_/Y (NAND3x1_ASAP7_75t_L)
        2   23.0  982.7 v _62963_/Y (NOR2x1_ASAP7_75t_L)
        1   15.9  998.7 ^ _62981_/Y (OAI21x1_ASAP7_75t_SL)
        3   28.9 1027.6 ^ rebuffer1806/Y (BUFx10_ASAP7_75t_SL)
        2   43.3 1070.9 ^ rebuffer1892/Y (BUFx3_ASAP7_75t_SL)
        1   12.1 1083.0 v _86094_/Y (NOR2x2_ASAP7_75t_SL)
             0.4 1083.4 v u_stats.g_bank[0].u_bank.write_data[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 1083.4   data arrival time

           941.0  941.0   clock core_clk (rise edge)
             0.0  941.0   clock network delay (ideal)
           -28.0  913.0   clock uncertainty
             0.0  913.0   clock reconvergence pessimism
                  913.0 ^ u_stats.g_bank[0].u_bank.write_data[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -24.2  888.8   library setup time
                  888.8   data required time
   -------------------------------------------------------------
                  888.8   data required time
                 -1083.4   data arrival time
   -------------------------------------------------------------
                 -194.7   slack (VIOLATED)

4. Not yet checked
==================

The clock tree, routing, hold at the fast corner and the outline itself
were not judged in this run. The synthesized standard-cell area of the
two-engine RTL (5,839 um2) derives a core of about 30,600 um2 (221 x 138 um
at 1.6:1), so the planned outline now sits at 39% and is to be derived
again at RTL freeze.
