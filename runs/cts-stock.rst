.. ------------------------------------------------------------------
.. cts-stock.rst
.. First clock tree from the stock builder
.. ------------------------------------------------------------------

=====================================
Run cts-stock: Stock Clock Tree
=====================================

1. Result
=========

The placed database of the RTL with the statistics compares in the read
stage (run place-split, placed at -104.8 ps) was given a tree by the stock
builder,
with the SRAM clock pins taken off before the tree and hung on the nearest
leaf of their own clock afterwards. The tree misses both clock limits, so
the designed trunk of the clock plan is needed. The figures below come from
``scripts/clock_report.tcl`` at the slow corner on the placement estimate.

=========== ============= ============ ======= ===================================
Clock       Insertion     Skew         Sinks   Earliest and latest sink
=========== ============= ============ ======= ===================================
core_clk    527.7 ps      240.7 ps     7,278   history bank 6 at 253.4 ps, statistics
                                               bank 1 at 494.1 ps
reg_clk     170.8 ps      8.4 ps       83      within the register shell
=========== ============= ============ ======= ===================================

After the tree and one round of repair, setup at the slow corner was
-184.4 ps (TNS -8,655.3 ps) and hold +6.3 ps. The worst setup path starts
at statistics bank 1, whose clock pin is the latest sink of the tree, and
ends at ``u_stats.hold_new``. Hold repair found 3,408 endpoints, most of
them SRAM data inputs, and inserted 8,788 buffers, which the skew of the
tree makes necessary.

2. Cause
========

The builder gave the five clock gates a level of their own and built a
separate tree below each gated net, so the flops behind a gate reach 430 to
530 ps while the free flops and the SRAMs hung on free leaves see 250 to
300 ps. Nothing balances the gated trees against the free one.

3. Next
=======

The trunk of the clock plan is to be built by script: buffers placed from
the pin up the channel of tile 0 to the band boundary and east along it,
taps into each tile channel and north-band region, the clock gates moved
next to their taps, and clock_tree_synthesis given the tap nets, the gated
nets included, with -clk_nets. Hold is to be judged again after that, with
room for about five buffers at each SRAM input.

A global route of this database, before any repair at that stage, had no
overflow on any layer. The busiest layers were M2 (44% of its tracks) and
M3 (37%), and the wire length was 577,533 um. With the global-route
parasitics, setup was -270.6 ps (TNS -16,825.4 ps) and hold -45.5 ps.
Detailed routing was not started, because setup is far from met.

4. Not checked
==============

Detailed routing and extracted parasitics were not run on this tree, and
the hold figures rest on estimates.
