.. ------------------------------------------------------------------
.. place-split.rst
.. Placement after the statistics stages were split
.. ------------------------------------------------------------------

=========================================
Run place-split: Statistics Read Stage
=========================================

1. Result
=========

With the floor, peak, mean difference, persistence and level compares moved
into the read stage, the placed slack at the slow corner went from -194.7
ps to -104.8 ps, and every one of the 65 violating endpoints is now in the
statistics unit (TNS -2,767.5 ps). The floorplan items of
``scripts/check_floorplan.tcl`` are unchanged and met.

============ ========= =========== ==========================================
Run          WNS (ps)  TNS (ps)    Worst path
============ ========= =========== ==========================================
place-two    -194.7    -2,071.1    ``u_stats.mean_old`` to bank write data
place-split  -104.8    -2,767.5    ``u_stats.read_channel`` to ``hold_new``
============ ========= =========== ==========================================

2. Cause
========

The read stage now holds the whole 8:1 bank multiplexer and the compares
behind it. The select register ``u_stats.read_channel`` drives the 64-bit
multiplexer through 250 ps of buffering before the first data gate, and
about 20 cells of compare logic follow. A register after the 2:1 stage in
each pair channel, with a copy of the select for each pair, would take the
buffering and half the multiplexer out of this cycle.

::

   Startpoint: u_stats.read_channel[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_stats.hold_new[5]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout  Delay   Time   Description
   -------------------------------------------------------------
             0.0    0.0   clock core_clk (rise edge)
             0.0    0.0   clock network delay (ideal)
             0.0    0.0 ^ u_stats.read_channel[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   81.5   81.5 ^ u_stats.read_channel[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        6   33.0  114.5 ^ _56084_/Y (BUFx10_ASAP7_75t_SL)
        9   37.9  152.4 v _56085_/Y (CKINVDCx8_ASAP7_75t_SL)
       10   43.9  196.3 v _56210_/Y (BUFx4f_ASAP7_75t_SL)
       10   57.1  253.4 v _56211_/Y (BUFx4f_ASAP7_75t_SL)
       10   81.3  334.8 v _56212_/Y (BUFx12f_ASAP7_75t_SL)
        1   78.3  413.1 ^ _58206_/Y (OAI21x1_ASAP7_75t_SL)
        1   46.2  459.3 ^ _58209_/Y (AND3x4_ASAP7_75t_SL)
        3   41.7  501.0 v _58210_/Y (NOR2x1_ASAP7_75t_L)
        2   29.0  530.0 ^ _58211_/Y (INVx1_ASAP7_75t_L)
        1   33.6  563.5 ^ _58222_/Y (AND3x1_ASAP7_75t_L)
        2   19.7  583.2 v _58223_/Y (INVx1_ASAP7_75t_L)
        1   35.6  618.8 v _58273_/Y (OR4x1_ASAP7_75t_SL)
        2   29.9  648.7 v _58274_/Y (AO21x2_ASAP7_75t_SL)
        7   22.4  671.1 v _58290_/Y (BUFx6f_ASAP7_75t_SL)
        2   25.7  696.9 v rebuffer1842/Y (BUFx2_ASAP7_75t_L)
        1   21.7  718.6 v _58342_/Y (OA21x2_ASAP7_75t_L)
        2   25.2  743.8 ^ _58343_/Y (NAND2x1_ASAP7_75t_SL)
        1   39.5  783.3 ^ _58349_/Y (AND4x1_ASAP7_75t_SL)
        2   17.5  800.8 v _58361_/Y (NAND3x1_ASAP7_75t_SL)
        1   20.6  821.4 ^ _58368_/Y (NOR2x1_ASAP7_75t_SL)
        1   31.3  852.7 ^ _58369_/Y (AND3x1_ASAP7_75t_SL)
        1   12.6  865.3 v _58370_/Y (AOI21x1_ASAP7_75t_SL)
        5   26.0  891.3 v rebuffer1822/Y (BUFx6f_ASAP7_75t_SL)
        7   34.1  925.5 v _58372_/Y (BUFx12f_ASAP7_75t_SL)
        1   44.6  970.1 v rebuffer1814/Y (BUFx6f_ASAP7_75t_SL)
        1   14.6  984.7 ^ _86468_/Y (NOR2x1_ASAP7_75t_SL)
             0.3  985.0 ^ u_stats.hold_new[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                  985.0   data arrival time

           941.0  941.0   clock core_clk (rise edge)
             0.0  941.0   clock network delay (ideal)
           -28.0  913.0   clock uncertainty
             0.0  913.0   clock reconvergence pessimism
                  913.0 ^ u_stats.hold_new[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -32.8  880.2   library setup time
                  880.2   data required time
   -------------------------------------------------------------
                  880.2   data required time
                 -985.0   data arrival time
   -------------------------------------------------------------
                 -104.8   slack (VIOLATED)
