.. ------------------------------------------------------------------
.. cts-trunk.rst
.. Designed core_clk trunk against the stock tree
.. ------------------------------------------------------------------

===================================
Run cts-trunk: Designed Clock Trunk
===================================

1. Stock Tree Routed
====================

The stock tree of run ``cts-stock`` was built again on the placed
database of run ``place-select`` (placed at -34.3 ps). After the tree
and repair, setup at the slow corner was -323.1 ps with 5,351 hold
buffers. The worst path ran from ``u_stats.update_channel[1]`` through
15 hold buffers to the ``ce_in`` pin of statistics bank 1, whose clock
pin was 60 ps later than the launching register. The clock report gave
the following figures for that tree.

.. code-block:: text

   FAIL core_clk insertion  529.7 ps (limit 350)
   FAIL core_clk skew       320.9 ps (limit 80) over 7288 sinks, 22 macro pins

Global route had no overflow (M2 at 42.6% of its tracks, M3 at 34.8%,
543,375 um). Repair at global route left setup at -108.6 ps and hold at
-32.2 ps after 1,758 more hold buffers. Detailed routing was stopped in
its second pass (15,964 violations after the first, 10 minutes a pass),
because the tree below was ready and the stock tree could not meet
setup.

2. Trunk
========

The trunk is built by ``flow/clock_trunk.tcl``. Five BUFx24 SLVT buffers
run from the pin up the channel of tile 0 and east along the band
boundary, about 65 um apart. Each tile channel and each north-band
column above a tile has a tap buffer on the nearest trunk stage, and
every free register joins the tap of its band and column. Each of the
five clock gates is placed on the band boundary below the centre of its
registers and driven from the trunk, so it is the tap of its own tree.
The tree builder then builds the leaf trees below the 8 tap nets and
the 5 gated nets only (``-clk_nets``), in clusters of 12 within 20 um.
Each SRAM clock pin gets a BUFx8 beside it, driven from the net above
the nearest leaf buffer of the free registers, so the macros are clocked
ungated at the depth of their neighbours.

``flow/clock_balance.tcl`` then matches the taps. It measures the mean
clock arrival at every sink below each tap, and puts BUFx4 delay stages
(about 24 ps each) between the trunk and each early tap, against the
latest tap of the first count. Early leaves are trimmed the same way,
one chain ahead of the leaf buffer. The tap means before and after, at
the slow corner on the placement estimate, are listed below.

============================ ============= ============ =========
Tap                          Before (ps)   After (ps)   Sinks
============================ ============= ============ =========
south0                       136.9         314.1        2
north0                       169.6         307.5        95
south1                       214.5         310.5        1,110
north1                       204.0         300.1        564
north2                       244.7         305.1        476
north3                       247.2         303.4        28
statistics gate              216.6         314.3        254
ingest gate                  175.2         312.6        372
classifier gate              310.5         306.1        1,206
engine 1 gate                284.8         306.7        1,617
engine 0 gate                286.2         313.6        1,612
============================ ============= ============ =========

The balance added 214 delay buffers and trimmed 158 leaves.

3. Result
=========

Setup and hold after the tree and repair at the slow corner on the
placement estimate are compared below.

============ ============== ============ ============= ==============
Run          Setup (ps)     Setup TNS    Hold (ps)     Hold buffers
============ ============== ============ ============= ==============
cts-stock    -323.1         -4,933.6     +7.2          5,351
cts-trunk    +2.9           0.0          +6.8          4,465
============ ============== ============ ============= ==============

The clock report on the database after repair still misses both limits.

.. code-block:: text

   FAIL core_clk insertion  440.5 ps (limit 350)
   FAIL core_clk skew        86.0 ps (limit 80) over 7288 sinks, 22 macro pins
        earliest  327.5 ps at u_classify.beat_format[54]$_DFF_P_/CLK
        latest    413.5 ps at u_stats.g_bank[4].u_bank.u_macro/clk

The report reads about 100 ps later than the balance did. The balance
took the late arrival from the slow corner and the early one from the
fast corner, since both were loaded and the path tags were not filtered
by corner, while the report loads the slow corner alone. Legalizing the
clock buffers before each count, tried first, changed the report by
less than 1 ps (440.2 ps and 86.1 ps). The balance is to count the slow
corner only.

4. Not Checked
==============

These figures rest on the placement estimate and the typical-only SRAM
views, so they are estimates. Routing of this tree is recorded in the
first full pass.
