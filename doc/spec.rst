.. ------------------------------------------------------------------
.. spec.rst
.. Specification of the interference mapper
.. ------------------------------------------------------------------

=====================================================
TFM Upstream Time-Frequency Interference Mapper
=====================================================

1. Design
=========

The mapper (top module ``tfm``) finds interference in the eight 96 MHz
OFDMA upstream channels of a DOCSIS 4.0 receiver and sends per-minislot
erase bits and class codes to the profile manager. Each channel has 1,920
subcarriers at 50 kHz, grouped into 240 minislots of 8 subcarriers. The
block is implemented flat in ASAP7 at 1.0625 GHz (941 ps), with 20 SRAM
macros at two engines (24 at four).

Data flows from west to east. FFT bins enter on the west edge and are
reduced to minislot power and peak. Each minislot is graded against its
own statistics to a two-bit level, the levels of a symbol are written
into a 64-symbol history, the history window is labeled into 8-connected
regions, the regions are classified, and the classes are painted into
masks that leave on the east edge.

The ports, registers and transfer rules are given in the interface
datasheet. This document gives the function, the timing plan and the
physical plan.

2. Units
========

The units are listed below in data-flow order.

=============== ================ ===============================================
Unit            Module           Function
=============== ================ ===============================================
Ingest          ``tfm_ingest``   Bin power, minislot power and peak, framing
Statistics      ``tfm_stats``    Floor, mean, peak hold, persistence, level
History writer  ``tfm_history``  Symbol assembly and commit into the banks
Labeling engine ``tfm_engine``   8-connected labeling of a window, features
Classifier      ``tfm_classify`` Region classes, mask painting, mask link
Registers       ``tfm_regs``     Register shell, register file and counters
Top             ``tfm``          Resets, clock gates, scan-out gating
=============== ================ ===============================================

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``tfm_sram_256x64``, ``tfm_sram_256x128``, ``tfm_sram_64x28``,
``tfm_rf_64x64``, ``tfm_clock_gate``, ``tfm_sync``, ``tfm_reset_sync``).

The parameter ``ENGINES`` (2 to 4) sets the number of labeling engines.
Trial synthesis (run ``synth-trial``) set it to 2, the count whose size comes nearest the
estimate of 46,000 cells, so each engine serves four channels and a mask
refreshes every 4 symbols.
The number of channels an engine serves is ``S = ceil(8 / ENGINES)``, and
channel ``c`` is served by engine ``c / S`` (integer division). With four
engines a mask refreshes every 2 symbols, and with two or three every 4
symbols. The value is called ``refresh symbols`` below and is reported in
the identification register.

3. Memories
===========

Every macro is an ASAP7 fake SRAM with a one-cycle registered read. Their
timing view is typical only, so every figure that depends on them is an
estimate. The organization is listed below.

===================== ===== ====================================================
Macro                 Count Use
===================== ===== ====================================================
``fakeram_256x64``    8     Statistics of channel c, address = minislot
``fakeram_256x128``   8     History of channel c, address = {slot[5:0], quarter[1:0]}
``fakeram7_64x28``    2     Label row buffer of one engine (4 at four engines)
``fakeregfile_64x64`` 2     Feature table of one engine (4 at four engines)
===================== ===== ====================================================

A history word holds the levels of 64 minislots of one symbol, 2 bits
each, with minislot ``64q + i`` of quarter ``q`` in bits ``2i+1:2i``.
Quarter 3 holds minislots 192 to 239 in bits 95:0, and its bits 127:96 are
written 0. A statistics word holds the fields of section 5.2. A row
buffer word holds the labels of 4 adjacent minislots of the previous row,
7 bits each. A feature entry holds one label's box, cell count and
strong-cell count.

No memory is cleared at reset. A word that has not been written since
reset is never used. The symbol count of a channel masks unwritten history
slots, the first complete symbol of a channel initializes its statistics,
the first row of a pass has no previous row, a feature entry is written
whole when its label is allocated, and readout covers only the labels
allocated in the pass.

4. Ingest
=========

4.1 Bursts
----------

A channel-symbol arrives as one burst of 960 beats in ascending subcarrier
order, with ``bin_last`` on the last beat. Beat ``j`` of a burst carries
bins ``2j`` and ``2j+1``. Minislot ``m`` is made of beats ``4m`` to
``4m+3``. A burst begins with the first beat accepted after a beat with
``bin_last``, and its channel is the ``bin_channel`` of that first beat.

A burst has a framing error in the cases below. The error is detected on
the beat named.

* ``bin_last`` on beat ``j`` with ``j < 959`` (early end). The burst ends
  with that beat.
* Beat 959 without ``bin_last`` (long burst). The error is detected on
  the next beat, so all 240 minislots are graded. The burst continues,
  and its remaining beats up to and including the next ``bin_last`` are
  dropped.
* A beat ``j > 0`` whose ``bin_channel`` differs from the burst's channel.
  The remaining beats up to and including the next ``bin_last`` are
  dropped.

A framing error sets the channel's sticky framing bit and adds one to its
framing counter, once per burst. The symbol is not committed. Framing is
judged only for bursts of enabled channels.

Each channel has an active flag, which takes the value of its bit of
``ENABLE`` at the first beat of each of its bursts. A burst of an inactive
channel is accepted and dropped, and changes no other state of that
channel. A channel becomes active again at the first beat of a burst
that finds its ``ENABLE`` bit at 1 when the bit has been 0 in some clock
since the channel last became active or since the core reset, whether or
not a burst came between. Its primed flag, symbol count, symbol number
and last-pass number are cleared at that beat.

After a core reset the ingest discards every beat up to and including the
first beat with ``bin_last``. This is not a framing error. The first burst
begins with the beat after it.

4.2 Power and peak
------------------

The power of a bin is ``p = I*I + Q*Q`` (32 bits, unsigned). The power of
a minislot is the sum of its 8 bin powers (35 bits), and its peak is the
largest of its 8 bin powers.

Both are converted to a logarithmic code before grading. For a value
``v > 0`` with its most significant set bit at position ``e``, the code is
``L(v) = 16 * e + f``, where ``f`` holds the 4 bits below that bit
(``f = ((v << 4) >> e) & 15``). ``L(0) = 0``. One code step is about
0.19 dB. The codes of a minislot are ``x = L(power)`` and ``k = L(peak)``
(at most 544 and 496).

5. Statistics and Levels
========================

5.1 Update order
----------------

A minislot is graded when its fourth beat is accepted, provided no framing
error has been detected in the burst at or before that beat. Only then is
its statistics word read, updated and written back.

Each channel has a primed flag, cleared by a core reset and when the
channel is enabled. A burst of an unprimed channel initializes the
statistics of each minislot that it grades, and gives every such minislot
level 0. The flag is set at the end of a burst of that channel that graded
all 240 minislots (no error, or a long burst). An early end or a channel
change therefore leaves the channel unprimed, and its next burst
initializes again.

5.2 Fields
----------

Each statistics word holds four fields. ``X = 64 * x`` and ``K = 64 * k``
are the codes with 6 fraction bits. All arithmetic is unsigned and
saturates at the field's range.

========= ====== ============================== ===========================
Field     Bits   Initial value                  Update
========= ====== ============================== ===========================
Floor F   15:0   X                              ``min(X, F + floor_rise)``
Mean M    31:16  X                              ``M + floor((X - M) / 2^mean_shift)``
Peak H    47:32  K                              ``max(K, H - peak_decay)``
Count C   55:48  0                              see below
Unused    63:56  0                              0
========= ====== ============================== ===========================

The mean update uses a signed difference and rounds toward minus
infinity. The persistence count uses the new floor and mean. It becomes
``min(C + 1, 255)`` when ``M' >= F' + 64 * persist_delta``, and 0
otherwise.

5.3 Level
---------

The level of a graded minislot in an initialized channel is decided from
the old floor and peak hold and the new count, in the order below.

#. Level 3 (persistent) when ``persist_count`` is not 0 and
   ``C' >= persist_count``.
#. Level 2 (strong) when ``X >= F + 64 * strong_delta``, or
   ``K >= H + 64 * crest_delta``.
#. Level 1 (elevated) when ``X >= F + 64 * elevated_delta``.
#. Level 0 (clean) otherwise.

6. History
==========

The writer assembles the 240 levels of a burst. When the burst ends on
beat 959 with ``bin_last`` and no framing error, the levels are committed
as the channel's next symbol. Symbols are numbered from 0 in the order
of their commits, so after ``n`` commits the newest symbol is ``n - 1``.
A commit is four consecutive writes of
quarters 0 to 3 into the next slot of the channel's bank. The channel's
symbol count (saturating at 64) and its symbol number (12 bits, wrapping)
advance with the fourth write. A core reset and a channel enable clear
both. The slot pointer is not cleared by an enable, so the rows of a pass
that is still running stay intact.

The writer holds two symbols, one assembling and one committing. A commit
takes at most 268 clocks (four writes, and at most 256 clocks of waiting
for a pass to read its oldest row), and a burst takes at least 960 clocks,
so a symbol buffer is always free when a burst begins and the writer never
stalls the bin link.

7. Labeling
===========

7.1 Passes
----------

A channel is due when it is active and at least ``refresh symbols``
symbols have been committed since its last pass started (since the reset
or enable, for the first pass). An idle engine starts a pass for one of
its due channels. When several are due, it takes the first in cyclic
order after the channel that it served last (channel ``k * S`` first after
a reset).

A pass and a commit of the same channel exclude each other. A pass does
not start while a commit of its channel is under way. A commit does not
start while a running pass of that channel has not yet read its oldest
row, which happens within the first 256 clocks of the pass. Engine reads
have priority at a history bank and the writer retries.

At its start a pass records the channel's symbol number ``n``, its symbol
count ``v`` and the number of new symbols ``u = min(n - n_last, 64)``,
where ``n_last`` is the symbol number at the start of the previous pass of
the channel (0 after a reset or enable). When ``u >= 2 * refresh
symbols``, the channel was due twice before its pass started. One pass
serves both, and the channel's overrun bit and overrun counter record it.

7.2 Window
----------

The window is a raster of 64 rows by 240 columns. Row ``r`` holds symbol
number ``n - 64 + r``, so row 63 is the newest. Rows ``r < 64 - v`` hold no
symbol and all their cells are level 0. Rows ``r >= 64 - u`` are the new
rows of the pass.

A cell is foreground when its level is 1 or 2 (or only 2, when
``strong_only`` is set). Level-3 cells are never foreground.

7.3 Labels
----------

Cells are visited in raster order (row 0 first, column 0 first). The
earlier neighbors of cell ``(r, c)`` are ``(r, c-1)``, ``(r-1, c-1)``,
``(r-1, c)`` and ``(r-1, c+1)``, where a neighbor outside the window is
background. Each foreground cell takes a label as follows, where the
labels of neighbors are taken at their current roots.

#. When some foreground neighbor has a real label (0 to 62), the cell
   takes the smallest real root among its neighbors. When two different
   real roots are present, the regions merge, and the larger root takes
   the smaller as its root.
#. Otherwise, when some foreground neighbor has label 63, the cell takes
   63.
#. Otherwise the cell takes the next free label, 0 to 62 in order of
   allocation. When all 63 are in use, it takes 63 and the pass has
   overflowed.

Label 63 is the overflow label. It never merges and is never a root of a
real region. Because it exists only once all 63 real labels are in use,
rules 2 and 3 give the same label. A pass with exactly 63 regions does not
overflow. With 8-connectivity at most two different real roots can meet
at one cell, so at most one merge happens per cell. The decision for a cell
uses the label of its left neighbor, decided the clock before, which makes
the left-label loop one cycle by architecture. Which of two merging roots
is kept does not change any output, because features are combined into
the root at readout and regions are painted in any order.

A pass that overflows sets the engine's channel overflow bit and adds one
to the channel's overflow counter, once per pass.

7.4 Features
------------

Each real region has the features listed below, over all its cells.

============ ==============================================
Feature      Meaning
============ ==============================================
Row box      Smallest and largest row (0 to 63)
Column box   Smallest and largest column (0 to 239)
Cells        Number of cells
Strong cells Number of level-2 cells
============ ==============================================

For label 63 the engine keeps an overflow map of 240 bits instead. Bit
``c`` is set when a label-63 cell lies in column ``c`` of a new row.

For the newest row (row 63, when ``v >= 1``) the engine also passes a
persistence map of 240 bits to the classifier. Bit ``c`` is set when the
cell in column ``c`` has level 3.

After the last cell of a pass the engine reads its feature table out. The
allocated labels are combined into their roots, and one record for each
real root is sent to the classifier with the two maps.

8. Classification and Masks
===========================

8.1 Region classes
------------------

A region with ``h`` rows and ``w`` columns in its box, ``n`` cells and
``s`` strong cells is handled as follows.

#. It is ignored when ``n < min_cells`` or ``s < min_strong``.
#. It is ignored when its largest row is not a new row, so that a region
   is painted in the mask of the pass in which its newest cells first
   appear, and not again in later masks.
#. It is impulse noise (code 2) when ``h <= impulse_max_rows`` and
   ``w >= impulse_min_width``.
#. Otherwise it is ingress (code 1) when ``h >= ingress_min_rows`` and
   ``w <= ingress_max_width``.
#. Otherwise it is burst noise (code 3).

8.2 Painting
------------

Every minislot starts at code 0. A region paints each minislot of its
column box with its code. The persistence map paints its minislots with
ingress (code 1) and the overflow map with burst noise (code 3). Where
several paint one minislot, the largest code wins (burst over impulse over
ingress). The order of regions is therefore free.

The erase bit of a minislot is set when its code is not 0 and the bit of
that code in ``erase_enable`` is set (bit 0 ingress, bit 1 impulse, bit 2
burst).

8.3 Mask
--------

The mask of a pass of channel ``c`` is sent as 15 beats with
``mask_channel = c``. Beat ``b`` carries minislots ``16b`` to ``16b+15``.
The format of a beat is given below.

=========== ============================================================
Bits        Content
=========== ============================================================
3i+1 : 3i   Class code of minislot 16b+i (i = 0 to 15)
3i+2        Erase bit of minislot 16b+i
51 : 48     Beat index b (0 to 14)
63 : 52     Sequence number, the symbol number n of the pass (12 bits)
=========== ============================================================

``mask_last`` is set on beat 14. The beats of one mask are sent in order
without beats of another mask between them. Masks of different channels
may leave in any order, and the masks of one channel leave in the order of
their passes. The sequence number tells the profile manager exactly which
symbols the mask governs. A mask whose beats do not arrive as 0 to 14 in
order, as happens when a core reset cuts it, is discarded by the profile
manager.

9. Throughput
=============

An OFDMA symbol at the shortest cyclic prefix is 2,048 samples plus a
96-sample prefix at 102.4 Msps, which is 20.9375 us or 22,246 core clocks.
The bin link carries 960 beats a channel-symbol, or 7,680 beats a symbol
period, which is 35% of its capacity.

The budget of one engine in one refresh with four engines is given below.

========================================================= ======
Step                                                      Clocks
========================================================= ======
Pass of the first channel, 15,360 cells, 4 clocks a row   15,616
Readout of the first channel, behind three other engines  3,128
Pass of the second channel                                15,616
Readout of the second channel, behind three other engines 3,128
Classification, painting and 15 mask beats                1,000
Total, worst channel                                      38,488
========================================================= ======

The total is within the 44,492 clocks of two symbols. The throughput
figure ``refresh_cycles`` is measured by the testbench over its workload
run. For each mask it counts the core clocks from the acceptance of the
last beat of the burst that made the channel due (the burst committed as
symbol number ``n_last + refresh symbols - 1``) to the acceptance of beat 14
of the mask, and reports the largest. The testbench prints it with the
refresh interval read from the identification register, as ``FIGURE
refresh_cycles N`` and ``FIGURE refresh_symbols N``. The goal is
``refresh_cycles / refresh_symbols`` at most 22,246.

10. Clocks, Resets and Modes
============================

10.1 Clocks
-----------

The clocks are listed below. ``core_clk`` and ``reg_clk`` are asynchronous
to each other.

============ ================= ======== ======= ======================
Clock        Pin               func     shift   Uncertainty (hold, setup)
============ ================= ======== ======= ======================
``core_clk`` south-west corner 941 ps   10 ns   8 ps, 28 ps
``reg_clk``  north edge        10 ns    10 ns   8 ps, 28 ps
============ ================= ======== ======= ======================

The only signals that cross between the clocks are the register request
and acknowledge, each through a two-stage synchronizer, and the held
address, write data and read data that they qualify.

10.2 Resets
-----------

Each domain has its own active-low reset (``core_rst_n``, ``reg_rst_n``).
Both the assertion and the release are synchronized to the domain's clock
by a two-stage reset synchronizer, because the functional flip-flops have
synchronous resets and an asynchronous assertion would reach them in
different cycles. The domain is in reset from the second rising edge of
its clock after the pin falls until the second rising edge after the pin
rises. The port outputs ``bin_ready``, ``mask_valid`` and ``reg_ack`` are
each the AND of a register and the inverted synchronized reset of their
domain, so they are low in every clock of the reset and no transfer is
taken at any edge from the third rising edge after the pin falls. In the
core the synchronizer output drives only this gating, and the logic is
reset by a registered copy of it, one clock later at both ends, which
keeps the large reset load off the output paths. ``bin_ready`` therefore
rises at the fourth rising edge after ``core_rst_n`` rises. In
``shift`` mode the synchronizers are bypassed by their pins.

The minimum reset lengths are given below.

============== =================== =========================================
Reset          Minimum low time    Reason
============== =================== =========================================
``core_rst_n`` 64 core_clk cycles  Two synchronizer stages, one reset clock,
                                   and more than 4 reg_clk cycles so that a
                                   read whose acknowledge the shell sampled
                                   just before the reset is captured by the
                                   shell before the core can repeat the
                                   access
``reg_rst_n``  4 reg_clk cycles    Two synchronizer stages and one reset
                                   clock of the shell
============== =================== =========================================

A reset of one domain alone has the effects listed in the interface
datasheet, section 5. The registers of the crossing that hold the address,
write data and read data are not reset. They change only when an access
starts or completes, so a reset of the other side never alters data that
is being captured.

10.3 Modes
----------

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, every clock gate is open through its test enable,
the reset synchronizers are bypassed, and 16 scan chains shift at 10 ns.
Chain 15 holds the ``reg_clk`` flip-flops and chains 0 to 14 the
``core_clk`` flip-flops, so no chain crosses a clock. Only the reset
synchronizer flip-flops are left out of the chains. ``scan_out`` is 0
while ``test_mode`` is 0.

Clock gates are few and coarse: one for each engine, the ingest, the
statistics pipeline and the classifier, and one for the readout maps of
each engine, which stand beside the classifier that reads them and share
their engine's enable. Each is enabled while its unit has
work or its domain is in reset. SRAM clocks are ungated, and ``ce_in``
controls each access. In the prediction revision's layout, the
classifier's gate and both readout-map gates are each placed as two
cells of the same enable, one for each band (section 14).

11. Timing Plan
===============

The period is 941 ps with 28 ps of setup uncertainty and 5% derates, and
10% on the typical-only SRAM views. An SRAM read gives about 220 ps of
clock-to-output. The long paths and their treatment are listed below.

=============================================== ==================================
Path                                            Treatment
=============================================== ==================================
Left label, merge decision, left label          One cycle by architecture, up-row
                                                labels resolved a clock ahead,
                                                merges forwarded
Squaring of 16-bit I and Q                      Two pipeline stages
Statistics read, update, write                  Four single-cycle stages in the
                                                four clocks of a minislot
History word to tiles, features to classifier   Register stage at each tile
SRAM read data                                  Registered before any wide logic
Bin and mask link ports                         Registered at the boundary
=============================================== ==================================

No multicycle path is used.

12. Prediction Revision
=======================

The prediction revision adds periodic-impulse prediction to the
classifier, for each channel, on registers at 0x800 to 0x8FF. It is
delivered as a change to the frozen design, implemented in the same
outline, pins, macros and power grid. Four rules were fixed with the base
revision, so that it leaves room for them.

* Rows are converted to absolute symbol numbers (``n - 64 + r``), so a
  region read out again in a later pass keeps its symbol.
* An impulse is recorded only when its first row is new in the pass.
* Impulse regions whose first rows fall on the same symbol are combined
  into one event, so an impulse split by a persistent stripe counts once.
* After three equal spacings between events, the predicted span of the
  next event is painted as impulse (code 2) in the next mask.

The sections below make these rules exact. With prediction disabled, the
masks equal the base revision's exactly.

12.1 Symbols and Spacings
-------------------------

Row ``r`` of a pass with symbol number ``n`` holds symbol
``(n - 64 + r) mod 4096``, in the 12-bit numbering of section 6 that the
mask sequence number also uses. The spacing from symbol ``a`` to a later
symbol ``b`` is ``(b - a) mod 4096``, so it is counted across the wrap
(from symbol 4090 to symbol 14 is 20). Spacings of 1 to 63 symbols are
tracked. A spacing of 64 or more is longer than the window and starts the
tracking again (section 12.3), so periods of 64 symbols (1.34 ms) or more
are not predicted. The limit is a requirement of this revision: a longer
period needs a wider state and an age kept outside the window, and the
impulses that the revision targets repeat within the window.

12.2 Events
-----------

A region of a pass is an impulse of the pass when it is painted as impulse
by section 8.1 (it passes ``min_cells`` and ``min_strong``, its largest row
is new and its code is 2) and its smallest row is new as well
(``r_min >= 64 - u``). Cells with label 63 never form an impulse.

All impulses of a pass with the same smallest row ``r`` form one event at
symbol ``e = (n - 64 + r) mod 4096``. The span of the event runs from the
smallest first column to the largest last column of those regions. It
therefore covers a stripe between the parts of a split impulse, and it
joins two separate impulses of one symbol. A pass has at most one event on
each of its new rows, so at most ``u`` events (64 at most). A symbol that
no pass reads as a new row, because more than 64 symbols came between two
passes of the channel, gives no event. The event rule works on first rows
alone. When a stripe splits an impulse into parts that start on different
rows, each part gives an event, one symbol apart, and the run ends.
Combining such parts would need the span of every row of the pass in the
classifier, about 1,000 more flip-flops, and is not done.

Regions reach the classifier in readout order, not in symbol order. The
classifier marks the row of each impulse in a 64-bit map while the regions
arrive, and after the last region it takes the events of the pass in
ascending symbol order. Every event of the pass is taken. Only the span of
the newest event of the pass is kept, because a prediction uses the span
of the last event alone.

12.3 Tracking
-------------

Each channel keeps the tracking state below. A cleared state has every
field 0.

=========== ==== ==============================================
Field       Bits Meaning
=========== ==== ==============================================
``valid``   1    A last event is held
``last``    12   Symbol ``E`` of the last event
``spacing`` 6    Spacing ``S`` of the current run, 0 when none
``matches`` 2    Number ``M`` of equal spacings in the run, 0 to 3
``span``    16   First and last minislot of the last event
=========== ==== ==============================================

The events of a pass update the state one at a time, oldest first. For an
event at symbol ``e`` with span ``x``, let ``d = (e - E) mod 4096``. The
new spacing and count are given below, where the first condition that
holds applies. In every case ``E`` becomes ``e``, the span becomes ``x``
and ``valid`` becomes 1.

=================================== ======= =====================
Condition                           New S   New M
=================================== ======= =====================
``valid`` is 0, or ``d >= 64``      0       0
``M >= 1`` and ``d = S``            S       ``min(M + 1, 3)``
Otherwise                           d       1
=================================== ======= =====================

``d`` is never 0, because the events of a pass lie on different rows and
every event lies on a new row, after every earlier event of the channel.

A prediction is armed while ``M = 3``, for the predicted symbol
``p = (E + S) mod 4096`` with the span of the last event. Three equal
spacings, that is four events at equal distance, arm it, and every further
event at the same spacing arms it again for the next period. While a
prediction is armed, the next event decides it. An event at ``p``
(``d = S``) is a hit. Any other event is a miss and starts a new run by
the table above, so a stray impulse between periodic ones disarms the
prediction until three equal spacings have been seen again.

After its events, a pass checks the age ``a = (n - E) mod 4096`` of the
last event, when ``valid`` is 1, in the order below.

#. When ``M >= 1`` and ``a > S``, symbol ``E + S`` has been read without an
   event. The run ends (``S`` and ``M`` become 0), and a prediction that
   was armed is a miss.
#. When ``a >= 64``, the state is cleared.

A prediction that is still armed after a pass therefore has ``p`` among
the symbols ``n`` to ``n + 62``, which the pass has not read. The hits and
misses of a pass are added to the channel's ``HIT_COUNT`` and
``MISS_COUNT`` when the pass writes its state back. They count every
decided prediction, including one armed and decided within one pass after
an overrun, which no mask carried.

12.4 Painting
-------------

A pass whose channel has an armed prediction after its tracking step
paints the prediction's span into its own mask as impulse (code 2) when
``(p - n) mod 4096 < 2R``, where ``R`` is ``refresh symbols``. With a
pass every ``R`` symbols these are the masks that can be in force when
symbol ``p`` arrives. After an overrun (section 7.1) the next pass can
come after ``p`` has been read, and that prediction is not painted. The mask of pass
``n`` is sent after symbol ``n - 1`` has been committed, and at the
throughput goal of section 9 the mask of the channel's next pass follows
before symbol ``n + 2R`` arrives. With a pass every ``R`` symbols the span
is painted in the two masks ahead of the predicted event, and this is the
next mask of the fourth rule.

The span combines with the regions and the two maps of the pass as in
section 8.2, where the largest code wins. Burst regions and the overflow
map (code 3) stay over it, and it paints over ingress regions and the
persistence map (code 1). The erase bit of a minislot at code 2 follows
bit 1 of ``erase_enable``, as for a real impulse. When the predicted
impulse comes, its own regions are painted as in the base revision.

With prediction enabled, the mask of a pass depends on the earlier passes
of its channel since the last clear of its state, which the sequence
numbers of the channel's masks give, and not only on its own ``n`` and
``u``.

12.5 Control and Clears
-----------------------

Prediction is enabled by ``predict_enable``, bit 0 of ``PREDICT_CONTROL``
(interface datasheet, section 4.2), which is 0 after a core reset. A pass
takes part in prediction when ``predict_enable`` is 1 and no clear of its
channel's state comes between the start of the pass (section 7.1) and the
end of its tracking step. Only a pass that takes part marks events,
changes the state, counts hits and misses and paints a prediction. Any
other pass leaves the state as it is, and its mask equals the base
revision's. Whether such a pass spends the tracking clocks is not
specified, since no readout latency is.

The tracking state is cleared in the cases below.

* A core reset clears the state of every channel.
* The state of every channel is held cleared in every clock in which
  ``predict_enable`` is 0.
* The state of a channel is cleared when the channel becomes active
  (section 4.1), in the clock in which its symbol number is cleared,
  because its symbols are then numbered again from 0.

A clear wins over the write-back of a pass in the same clock, and that
pass takes no part. A reset of the register shell alone changes nothing. A channel that is
disabled keeps its state, and a pass of it that is still running takes
part as usual. The hit and miss counters are cleared only by a core reset
and by writes.

12.6 Example
------------

The example below has two engines (``R = 4``), passes of the channel at
every fourth symbol (``n = 104, 108, ...``) and the class rules at their
reset values. Impulses one symbol high cover minislots 40 to 119 at
symbols 100, 120, 140 and 160, and minislot 80 is persistent. Each impulse
therefore reaches the classifier as two regions (minislots 40 to 79 and 81
to 119) with the same smallest row, which form one event with span 40 to
119. The state after each pass is listed below.

============ ====== ==== ==== ==== ==== ===============================================
Pass ``n``   Events d    S    M    E    Result
============ ====== ==== ==== ==== ==== ===============================================
104          100         0    0    100  First event, no run
108 to 120   none        0    0    100  No run, age 8 to 20
124          120    20   20   1    120  First spacing
128 to 140   none        20   1    120  Age 8 to 20, not above ``S``
144          140    20   20   2    140  Second equal spacing
148 to 160   none        20   2    140  Age 8 to 20, not above ``S``
164          160    20   20   3    160  Third equal spacing, armed for 180, ``p - n``
                                        is 16, not painted
168, 172     none        20   3    160  ``p - n`` is 12 and 8, not painted
176, 180     none        20   3    160  ``p - n`` is 4 and 0, span painted
184          180    20   20   3    180  Hit, armed for 200
============ ====== ==== ==== ==== ==== ===============================================

At symbol 160 the two regions give one event, which counts one match, the
third equal spacing of 20. Taken as two events, the second would have
``d = 0`` and would end the run. The masks of passes 176 and 180 carry
code 2 on minislots 40 to 119, minislot 80 included, where the span paints
over the persistence map. If no impulse comes at symbol 180, pass 184 has
no event, its age check finds ``a = 24 > 20``, and the run ends with a
miss (``S`` and ``M`` 0, ``E`` still 160).

12.7 Timing and Area
--------------------

The tracking state is held in flip-flops of the classifier, 37 for each
channel, and the hit and miss counters stand in the register block beside
the other counters. The register block reads the state through an 8-to-1
multiplexer on the channel number. The prediction adds three steps to the
classifier's handling of a pass, and none needs a multicycle path.

#. While the regions arrive, the stage that decides a region's class also
   sets the region's smallest row in the event map and keeps the newest
   event row with its span, with a few compares of 6 and 8 bits.
#. After the last region, the state of the pass's channel is copied into
   a working register and the new rows are stepped one a clock. A 7-bit
   distance counter, loaded in a clock of its own from
   ``min((n - u - E) mod 4096, 64)`` and held at 64 while it steps,
   takes the place of a subtraction, so the loop from the state through
   the update rule back to the state holds a 6-bit compare and a few
   multiplexers. The step takes ``u`` clocks.
#. The state is written back in one clock, and the prediction's span goes
   through the existing paint stage as one more region.

A mask therefore leaves at most 70 clocks later than in the base
revision, well inside the 1,000 clocks that section 9 gives to
classification. One flag for each engine is set at the start of a pass and
reset by a clear of the pass's channel or by ``predict_enable`` at 0. The
classifier copies the flag of the engine that it serves when it accepts
the pass's header and keeps it to the end of the tracking step, so that a
pass that started before a clear takes no part, although the engine may
have started its next pass. While any state or flag is to be cleared, the classifier's clock gate is
enabled, so a clear that comes while the classifier is idle takes effect
one clock later.

A trial synthesis of the classifier and the register block, made before
the RTL and kept in no run record, gave about 730 more flip-flops (296 of
tracking state, 257 in the register block and the rest for the pass) and
about 4,500 more cells, or 540 um2, of which about 370 um2 was in the
classifier and 170 um2 in the register block. The hit and miss counters
share one adder each, because only one pass writes back at a time. The
built revision has 728 more flip-flops and 698 um2 more cells, and its
classifier region (section 13) stands at 58.5%, about 160 um2 below its
density limit of 65% (run ``last-cell-signoff``).

13. Floorplan
=============

13.1 Outline
------------

Utilization is standard-cell area (taps, ties, clock and hold buffers
included, fill and decap excluded) over the core area less the macro
area, measured on the routed database. The first outline, about 237 x 148
um, was estimated from the plan. At RTL freeze it was derived from the
7,353 um2 of cells of run ``clean-signoff``, which carried about 4,500
hold buffers, and gave a die of 231.336 x 146.340 um (release 1.2).
Closure brought the hold buffers down to 2,634 and the cells to 6,879 um2
(run ``flow-hygiene``), so the outline is derived again from the closed
base at 50%:

   core area = 17,497 + 6,879 / 0.50 = 31,255 um2

The history banks fix the south band at 312 rows, so the north band takes
the height that the outline leaves, and the writer strip under the 42 um
statistics banks is its tightest region. The core is therefore made as
tall as the locked die area and a die of at least 1.55:1 allow near 50%.
At exactly 31,255 um2 the tallest such core has 523 rows. One row more
(524 rows) is taken for the strip, and 4,106 sites is the narrowest core
that keeps the die above 1.55:1 at that height (4,105 sites give exactly
1.5500). The outline is given in the following table.

============= ============================ ===========================
Item          Size                         Sites, rows or area
============= ============================ ===========================
Core          221.724 x 141.480 um         4,106 sites by 524 rows
Core margin   2.160 um on each side
Die           226.044 x 145.800 um         32,957 um2, 1.550:1
Free core     13,873 um2                   core less macros
============= ============================ ===========================

At the closed base's cells the outline gives 49.6%, and at the prediction
revision's 7,524 um2 it gives 54.2%. The base revision must route at 48%
to 52% utilization in this outline, and the prediction revision at 52% to
56%.

13.2 Bands and Regions
----------------------

The core has two bands. The south band (312 rows, 84.24 um) holds four
engine tiles of 55.431 um, each with the history bank of its first channel
mirrored (FN, pins east), the engine logic in a channel of 22.0 um with
its feature table at the north end, and the history bank of its second
channel (N, pins west). Banks of neighboring tiles abut on their back
edges. The north band (212 rows, 57.24 um) holds, from west to east, the
ingest beside the bin pins, the statistics cluster of eight 256x64 banks
in facing pairs along the north edge, the history writer in the strip
between the banks and the band boundary, the register block under its
pins and the classifier beside the mask pins. The row buffer of each
engine stands in the strip above its tile.

The north band sets the sizes. It has 15.12 um left under the 42 um
statistics banks, of which 14.85 um hold rows, since each bank cuts the
row under its lower edge. The classifier region must hold at least 2,450
um2. The prediction revision's cells in the classifier region, of every
unit, measured 1,508 um2 on the ECO database of run
``split-clock-signoff``, and with 5% more for repair in the smaller
outline, 65% needs 1,583 / 0.65 = 2,436 um2. The region widths below give
the classifier 2,468 um2, which leaves 18 um2 over the floor, so neither
the statistics pair channels nor the ingest region can grow. The pair
channel of 4 um between facing statistics banks leaves 1.944 um of rows
between their pin halos.

The regions and their limits are given in the following table, with the
free area that the floorplan check measures.

============== ========================================== =========== ========
Region         Box                                        Free area   Limit
============== ========================================== =========== ========
Engine k       Channels of its two tiles, south band      3,471 um2   65%
Ingest         West 18 um of the north band               1,030 um2   65%
Statistics     Banks and pair channels, north of the      1,830 um2   65%
               strip middle
History writer Strip south of its middle, under the banks 958 um2     65%
Register block 34 x 18 um in the north-east corner         612 um2     65%
Classifier     East of the banks, less the register block 2,468 um2   45% base,
                                                                      65%
                                                                      predict
============== ========================================== =========== ========

Each region's density is measured by the same script as utilization,
over the region's area less its macros. That area includes the pin-edge
keep-outs and the rows cut under the banks, so 65% of it is about 73% of
the rows in an engine channel and 84% in the statistics region. A
partial placement blockage of 55% keeps other units out of the classifier
region at base.

14. Clock Tree and Power Grid
=============================

``core_clk`` enters at the south-west corner. A trunk runs from the pin to
the band boundary and east along it, with buffered taps into each tile and
north-band region, and the tree builder builds the leaf trees below the
taps. The trunk and the tree take the default wire width: the kit's
LEF allows a wider wire on M5 to M7 only at five, nine or more times the
minimum, and its deck forbids even multiples. The unit clock gates
are placed as SLVT cells of the same function and pins as the LVT cell
that the RTL names. Each SRAM clock pin has a buffer of its own beside
it, driven from the ``core_clk`` net above the nearest leaf buffer, so
that it sees as many stages as the registers of that leaf. The insertion
budget is 180 ps for the trunk and 120 ps below the taps, against a limit
of 350 ps. The skew limit of 80 ps is split into 30 ps between taps, 30 ps
within a leaf tree and 20 ps for gated and macro branches. Both are
measured at the slow corner over every register and macro clock pin.
Delay buffers between the trunk and the taps, and trim buffers ahead of
early leaves, match the taps' mean arrivals at the placement estimate,
and a tap whose latest sink comes past the latest sink of the taps
without delay loses a stage again.
Routing moves the taps apart again, so the ECO stage reads the routed
arrivals and takes the first delay stage out of a chain above the latest
pin while that pin is past 340 ps, as long as the skew that the removal
leaves, figured from the stage's own delay, stays within 70 ps.

A clock gate with at least 200 registers in each band becomes two cells
of the same enable and test enable, one for each band, and each half
grows its tree from the band boundary. The classifier's gate reaches
registers over the height of the core (1,197 at base and 1,668 in the
prediction revision in run ``last-cell-signoff``, 547 and 675 of them in
the south band). Each new delay chain starts beside the trunk buffer that
drives it, with a ``BUFx12f`` first stage, so that no trunk net carries a
branch out to a distant tap. Matching runs up to eight rounds, and a tap
that has lost a stage gets none again, since a stage at the end of a long
wire can add twice the step and the tap would swing between two counts.

The grid has M1 rails on every row, M5 and M6 straps over the whole core
including the macros, a finer M5 grid over the row buffers and feature
tables, M7 straps, and an M8 and M9 mesh with a strap of each net every
6 um, whose M9 straps are the supply pins. Signals and clocks stay on M1 to M7. Static drop is
computed with feed points at the bump positions, one bump a rail every 50
um, with 1.5 mW for each 256x128, 1.0 mW for each 256x64 and 0.4 mW for
each smaller macro. The limit is 3% on each rail.
