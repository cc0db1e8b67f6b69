.. ------------------------------------------------------------------
.. verification.rst
.. Testbench, reference model and test cases
.. ------------------------------------------------------------------

=====================================
TFM Verification Plan
=====================================

1. Method
=========

The reference model (``model/tfm_model.py``) implements the
specification at the level of bursts, symbols and passes. The case
generator (``model/cases.py``) writes each test case as two files in
``tests/cases``: a command file that the testbench executes, and the
expected masks that the model computes from the same commands. Both files
are generated and must not be edited by hand. For some cases the
generator also builds the case with one model rule changed on purpose (a
threshold off by one step, a count bit lost, a merge that leaves the merge
table as it was, the lowest due channel served first) and stops with an
error when the named masks or register reads come out the same, so that a
case which loses its sensitivity is noticed. The rule changes are listed
in the model.

The testbench (``tb/tfm_tb.sv``) executes the commands against the RTL or
a netlist, checks every mask that it receives against the expected masks,
checks the port rules of the interface datasheet in every cycle, and
prints ``BENCH PASS`` at the end of a run in which nothing failed.

2. Stimulus
===========

2.1 Scene values
----------------

The bins of a burst are drawn from a scene of 240 values of 16 bits, one
for each minislot, with an amplitude ``a`` in bits 7:0 and a peak
amplitude ``p`` in bits 15:8. Bin ``k`` (0 to 7) of minislot ``m`` is the
subcarrier ``8m + k`` and is set as below, with ``b = max(a, p)``.

============= ================ ================
Bin           I                Q
============= ================ ================
k = 3         64 * b           -32 * b
other odd k   64 * a           -32 * a
even k        64 * a           32 * a
============= ================ ================

2.2 Command file
----------------

A command file ``tests/cases/NAME.cmd`` holds 64-bit words in hex, one a
line, for ``$readmemh``. A command is one word, with its opcode in bits
63:56, and some commands are followed by data words. The commands are
executed in order. The opcodes are listed below.

====== ============ ===================================================================
Opcode Name         Fields and action
====== ============ ===================================================================
0x01   BURST        [53] discarded after a reset, [52] committed, as the model
                    decides (the testbench uses them for timing figures only),
                    [50:48] channel, [43:40] variant, [39:36] channel after a change,
                    [31:16] beat J, [15:0] idle cycles before the first beat. Followed by
                    60 words, word w holding the scene values of minislots 4w to 4w+3
                    (minislot 4w+i in bits 16i+15:16i). Variants: 0 normal, 1 early
                    ``bin_last`` on beat J, 2 long burst of J extra beats (copies of beat
                    959) with ``bin_last`` on the last, 3 ``bin_channel`` changed on beats
                    J to 959, 4 core reset asserted after beat J (see CORE_RESET for the
                    length, in the next word), after which the remaining beats are sent.
0x02   WRITE        [43:32] address, [31:0] data. Performs a register write and waits
                    for its completion.
0x03   READ         [43:32] address, [31:0] expected data. Performs a read and fails
                    on a mismatch.
0x04   IDLE         [31:0] core_clk cycles without bin beats.
0x05   CORE_RESET   [31:0] low time of ``core_rst_n`` in core_clk cycles. Between
                    bursts. The following IDLE cycles are part of the case.
0x06   REG_RESET    [31:0] low time of ``reg_rst_n`` in reg_clk cycles.
0x07   READY        [7:0] percentage of cycles with ``mask_ready`` high (100 always),
                    [31:16] length of each low stretch in cycles (0 for random),
                    [15:8] beat count. When the count is not 0, ``mask_ready`` is high
                    until that many beats have been taken and low until the next READY,
                    and the other fields are ignored.
0x08   DRAIN        [31:0] limit in cycles. Waits until no mask beat has been seen for
                    20,000 cycles, counted from the start of the command, and fails when
                    the limit passes first.
0x09   EXPECT       [2:0] channel, [31:16] least number of masks. Fails when fewer
                    masks of the channel have been received and checked.
0x0A   PACE         [31:0] core_clk cycles from the first beat of one burst to the first
                    beat of the next, for the following bursts (0 for back to back).
0x0B   SWEEP        [49:48] reset (0 core, 1 shell, 2 both), [47:40] number of offsets
                    K, [31:0] expected ``ID``. For each offset i from 0 to K-1, a read
                    of ``ID`` is started and the reset is asserted at its minimum length
                    i core_clk cycles after ``reg_req`` rises. The read must complete
                    with the expected data. The registers hold their reset values
                    afterwards when the core was reset. The ``resets`` case uses
                    K = 100, which reaches past the end of a four-phase read
                    (about 90 core_clk cycles from ``reg_req`` rising to
                    ``reg_ack`` falling).
0x0C   SCAN         [15:0] window L in cycles. Sets ``test_mode`` and ``scan_en``,
                    drives every ``scan_in`` bit 0 for L cycles of ``reg_clk`` and then 1
                    for L more, and fails unless every ``scan_out`` bit differs between
                    the ends of the two windows. Then ``test_mode`` and ``scan_en``
                    return to 0 and both resets are applied at their minimum length, so
                    the registers hold their reset values afterwards. The port checks
                    of section 3 are suspended from the start of the shift until both
                    resets have ended.
0x0D   CUT          [32] restart only, [31:16] number of masks that core resets have cut
                    since the last CUT, [3:0] beats taken of the last of them. Fails on
                    another count or beat number, unless [32] is set. The count then
                    starts again.
0x0F   END          Ends the run.
====== ============ ===================================================================

A BURST of variant 4 is followed by one word with the reset's low time in
its bits 31:0, ahead of the 60 scene words.

2.3 Expected masks
------------------

The file ``tests/cases/NAME.exp`` holds groups of 16 words. The first word
of a group is a key with 0xE5 in bits 63:56, the channel in bits 50:48,
the enable segment in bits 47:32, the sequence number ``n`` in bits 27:16
and the number of new rows ``u`` in bits 6:0. The next 15 words are the
mask beats 0 to 14, as on ``mask_data``. The file ends with a word of
0xFF in bits 63:56.

The enable segment of a channel starts at 0 and grows by one when a
WRITE to ``ENABLE`` that turns the channel's bit from 0 to 1 completes (the
bit reads 0 after a core reset). A mask belongs to the segment in force at
its beat 0, so a case drains the channel before it enables it again. The
first beat of a burst goes out at the later of the command time plus its
idle field and the previous first beat plus the PACE interval. The testbench derives ``u`` of a received mask as
``min(n - n_previous, 64)``, where ``n_previous`` is the sequence number of
the previous mask of the channel in the same segment, or 0. The model
writes every key that the pass timing can give.

3. Checks in Every Cycle
========================

The port checks below run through every run.

============================== ===================================================
Check                          Rule
============================== ===================================================
Reset blocking                 ``bin_ready`` and ``mask_valid`` low while the core
                               is in reset, from the third rising edge of
                               ``core_clk`` after ``core_rst_n`` falls
Mask hold                      A beat is held unchanged while ``mask_ready`` is low
Mask idle                      ``mask_data``, ``mask_channel`` and ``mask_last``
                               are 0 while ``mask_valid`` is low
Mask order                     Beats of a mask arrive as 0 to 14, one mask at a
                               time, ``mask_last`` on beat 14, except a mask that
                               a core reset cuts
Register handshake             ``reg_ack`` rises only while ``reg_req`` is high and
                               falls only after it falls, ``reg_rdata`` is 0 while
                               ``reg_ack`` is low and after a write
Shell reset                    ``reg_ack`` low while the shell is in reset
Scan out                       ``scan_out`` is 0 while ``test_mode`` is 0
Watchdog                       A run that exceeds its cycle limit fails
============================== ===================================================

4. Runs
=======

The runs of the testbench are listed below, each with its command file.
Three runs take options of the testbench as well, as ``design.json``
lists them. ``resets`` starts the RTL from random register values
(``+verilator+rand+reset+2 +verilator+seed+7``). ``backpressure`` holds
``bin_valid`` low in a random 20% of the cycles of a burst
(``+bin_gap=20``), and ``backpressure`` and ``framing`` drive random data
on the bin link while ``bin_valid`` is low (``+bin_noise``).

=================== =========================================================
Run                 Content
=================== =========================================================
``workload``        All 8 channels at the shortest cyclic prefix, with
                    impulse, burst and ingress scenes. Prints
                    ``refresh_cycles`` and ``refresh_symbols``. Gives the
                    activity for power.
``registers``       Every register, reset values, read and write masks,
                    reserved range 0x800 to 0x8FF and unmapped addresses,
                    counter clear, W1C, identification register, the scan-out
                    toggle and the reset values after it
``resets``          Each reset alone in mid-traffic, the first access after
                    each reset, minimum-length resets alone and together from
                    a random start state, a reset in each cycle of a register
                    transfer, and a core reset after 7 beats of a mask, which
                    must cut exactly that mask
``backpressure``    Long and random ``mask_ready`` low stretches, idle gaps
                    on the bin link, overrun counting, round robin between
                    due channels of one engine
``framing``         Early end, long burst, channel change, disabled channel
``overflow``        More than 63 regions in a pass, overflow map painting,
                    a cell touching an overflow region and a real region,
                    exactly 63 regions joined from below by one row on both
                    engines, so that every label but 0 loses a merge, cells
                    below overflow cells
``enable``          A channel disabled and enabled again in mid-traffic, and on
                    both engines a window that grows from pass to pass after
                    an enable, over a bank that still holds more than 63
                    regions of the earlier enable
``commit_race``     A channel's due time swept across each clock of its own
                    commit
``readout``         A pass with many regions followed by one with few on the
                    same engine, regions of exactly ``min_cells``, and on both
                    engines two segments joined from below, once beside a left
                    neighbor and once through the row above alone
``stripes``         An impulse row over a persistent stripe, a full-width
                    impulse row, an old region that must not be painted
                    again, a 70-symbol full window, a power exactly on the
                    strong threshold and a peak hold ending inside the decay
                    step
``last_cell``       A region that reaches the last cell of the window (row
                    63, minislot 239) from the row above, on engine 0 after
                    a pass with two regions and one with a single region,
                    and on engine 1 after an empty pass and beside an
                    impulse with a lower label. Its features include the
                    last cell with all the others (specification, sections
                    7.4 and 8.1), so it paints minislots 238 and 239 alone,
                    as ingress on engine 0 and as burst noise on engine 1.
=================== =========================================================

5. Mutants Without a Test
=========================

Two mutants of the sign-off draw survive every run. They are listed below
with their effect at the ports and the reason why no test answers them.

=============================== ==================== ===================================================
Mutant                          Effect at the ports  Reason
=============================== ==================== ===================================================
``tfm_engine_label.sv``,        None                 The comparison only decides which of two merging
bit 1 of ``right_label``                             roots is kept. Every merge rewrites all entries of
inverted in                                          the loser to the winner, so each region keeps one
``right_label < label``                              root, also when a stale loser in ``right_label``
                                                     wins the next merge and the root changes back. The
                                                     readout combines every label into its root and
                                                     sends one record for each root. Its length depends
                                                     only on the numbers of labels and roots, and
                                                     ``rd_ready`` stays high through a readout, so the
                                                     order of the roots changes no timing. Painting is
                                                     free of order. Random windows with many merges gave
                                                     the same masks against this mutant, while the
                                                     inverted bit changed the comparison of two
                                                     different real roots 14 to 18 times a run.
``tfm_engine.sv``,              The readout header   ``step`` is no longer cleared after the drain, so
``state == SETTLE`` stuck at 1  of every pass comes  the settle wait ends only when ``step`` wraps to 2.
in the logic of ``step``        64 to 252 clocks     The wait is 256 - N clocks instead of 3, with
                                later                N = 3A - R + 1 for A labels and R roots. Masks and
                                                     counters stay the same, and the workload's
                                                     ``refresh_cycles`` rises from 53,756 to 54,741.
                                                     A later pass start can take one more symbol and
                                                     masks of the two engines can change order, which
                                                     the specification allows. The specification gives
                                                     no readout latency, and the delay is far inside
                                                     its throughput goal, so no test derived from it
                                                     can fail on this mutant. A test needs an exact
                                                     readout latency in the specification.
=============================== ==================== ===================================================

6. Prediction Revision
======================

The prediction revision is verified with the same testbench, model and
generator, changed by ``eco/20-model.patch``, ``eco/30-cases.patch`` and
``eco/40-tb.patch``. ``make predict-src`` applies them to a copy of the
frozen files in ``build/predict/src``, and the bench list of the revision
is held in ``eco/design_predict.json``.

6.1 Model
---------

The model adds the tracking state of each channel (specification, section
12.3), the events of each window, the painting of a prediction (section
12.4) and the registers at 0x800 to 0x8FF. An event is formed from the
impulses of a window that share the symbol of their first row, with one
span from the smallest first column to the largest last column. The
identification register reads with bit 8 set.

The passes of an enable segment that follow each other without a clear of
the state form an epoch. An epoch starts when the channel becomes active
with ``predict_enable`` set, or when ``predict_enable`` is written to 1. A
pass takes part when ``predict_enable`` was 1 at the commit of the newest
symbol of its window. The model accepts a write that changes
``predict_enable`` only while no pass can be pending, that is after a DRAIN,
as it does for the class rules.

6.2 Expected Masks
------------------

The key of an expected mask is unchanged (channel, enable segment, ``n``
and ``u``), and the testbench matches masks as in section 2.3. With
prediction, the mask of a pass depends on the events that the earlier
passes of its channel have read, but not on how those passes divided the
symbols between them. A pass takes its events before its age check, so an
event at the predicted symbol always comes before the check that would end
its run. The state after pass ``n``, and the hits and misses up to it, are
therefore those of a single pass that reads every symbol of the epoch up
to ``n - 1`` and then checks the age at ``n``. The model computes the state
in this way. A unit test compares it with a pass-by-pass computation over
400 random event sets and pass sequences.

The equivalence needs the two conditions below, and both are checked.

* Every symbol is read as a new row of some pass. This holds while the
  masks of a channel are at most 64 symbols apart. The testbench fails a
  run with ``unread symbols`` when a mask follows the previous mask of its
  channel by more than 64 symbols while ``predict_enable`` is set. A case
  that held ``mask_ready`` low over 150 symbols failed on this check, and
  passed with ``predict_enable`` at 0. That case is not kept.
* A symbol gives the same event from every pass that can read it first
  (passes ``s + 1`` to ``s + 64``). The model compares these and refuses
  the case otherwise, so an impulse that a later row turns into a burst
  region cannot be used.

``TRACK_STATE``, ``TRACK_SPAN``, ``HIT_COUNT`` and ``MISS_COUNT`` are read
only after a DRAIN. For a channel with ``n`` symbols, the model evaluates
each number that its last pass can have (``n - R + 1`` to ``n``) and refuses
the read when they give different values.

The bursts of the prediction cases are paced so that each engine has the
estimated time of a pass and its readout (18,744 clocks) for every ``R``
symbols of a channel in the period phase and every ``2R - 2`` in the
others. The passes seen on the RTL were 4 or 5 symbols apart. The
expected files hold only the keys with ``u`` up to ``2R - 1``, the bound
that the throughput goal gives, which keeps the files small. A mask with
more new rows fails as an unexpected mask.

6.3 Cases and Runs
------------------

The revision changes two base cases, and ``eco/30-cases.patch`` carries
them. In ``registers`` the identification register reads ``0x7F4D0124``,
``PREDICT_CONTROL`` keeps bit 0 of the write of ones in the sweep of the
range 0x800 to 0x8FF, and it reads 0 after the scan shift. In ``resets``
the sweeps expect the new identification value. The other base cases are
unchanged, and their masks are the base masks because ``predict_enable``
stays 0.

The cases of the revision are generated into ``tests/cases/predict``, and
the testbench takes a run named ``predict_*`` from that folder. The bench
list of the revision holds the eleven base runs and one run of its own,
``predict_phases``, which makes the twelve runs that the sign-off bench
allows. ``predict_phases`` holds every phase of the table below, in the
order of the table, each phase on channels of its own. The channels are
those for two engines. Every phase ends with a drain and reads the four
tracking registers of its channels.

The phases form two groups. The tracking phases leave hit and miss counts
behind, and the control phases begin with reads of reset values, so a
core reset of 64 cycles is placed between the groups. Each group draws its
scene noise from a random stream seeded with the group's name in the
generator, so the scenes of one group do not depend on the other. The
commands, expected masks and register reads of each group are therefore
the same as when the group runs alone from the start of a run.

The least numbers of masks in the ``EXPECT`` commands are the exception,
because the testbench counts the masks of a channel from the start of the
run. For a phase paced as in section 6.2, the generator takes the masks
guaranteed before the channel's current enable segment and adds one mask
for every ``2R`` symbols of that segment.

========= ============ ======== =============================================
Group     Phase        Channels Content
========= ============ ======== =============================================
Tracking  Period       0, 4     The example of the specification, section
                                12.6: impulses one symbol high over
                                minislots 40 to 119 at symbols 100 to 200
                                every 20, split by the persistent minislot
                                80, passes every 4 symbols. Channel 4 loses
                                the impulse at 180, and its run ends at pass
                                184 with a miss.
\         Broken run   1, 5     A stray impulse at 55 in a period of 10, an
                                impulse missing after a run of two, and an
                                early impulse at 58 in a period of 12 that
                                starts a new spacing
\         Window       2, 6     Impulses 63 symbols apart are predicted.
                                Impulses 64 apart never arm, and the state
                                clears 64 symbols after the last one.
\         Stripes      3, 7     An impulse split by a persistent stripe of 3
                                minislots, with a burst region and an
                                ingress region under its span, and two
                                impulses of one symbol whose span covers the
                                gap, on another period that ends in a miss
\         Two channels 0, 1, 4  Two channels of one engine with impulses on
                                the same symbols, one of which loses one,
                                and a period of 9 on the other engine. The
                                group ends with the state of every channel.
Control   Disabled     0, 4     Periodic impulses with ``predict_enable`` at
                                0 give the base masks, and the tracking
                                registers stay 0, also after impulses on
                                12 consecutive symbols that would arm and
                                decide predictions within single passes
\         Registers    1, 5     Reset values, the write mask of
                                ``PREDICT_CONTROL``, read-only state, the
                                rest of the range, counts of hits and
                                misses, counter clears, a shell reset, a
                                disabled channel that keeps its state until
                                it becomes active, ``predict_enable`` at 0,
                                which clears the state and not the
                                counters, impulses on 10 consecutive
                                symbols that arm and decide predictions
                                within single passes, and a core reset
\         Renewed      2, 6     Both channels become active again while the
                                pass that would paint a predicted span runs.
                                Its mask is the base mask and arrives in the
                                new segment, and the state stays 0. The
                                group ends with the state of every channel.
========= ============ ======== =============================================

6.4 Rule Changes
----------------

The rule changes of the prediction cases are listed below with the results
that must differ under each. Some rule changes also change register reads
of the other group of phases, so the generator requires the named reads to
differ within the group of the phase that names them.

======================== ================== ============================================
Rule change              Phase              Results that must differ
======================== ================== ============================================
Separate events for the  Period, Stripes    Masks between the last event and the
impulses of one symbol                      predicted symbol
Span of the first        Stripes            Masks 56 to 60 of channel 3 and 50 to 54 of
impulse alone                               channel 7
Armed after two equal    Period, Broken     Masks ahead of the symbol that follows two
spacings                 run, Two channels  equal spacings
Span painted only within Period             Masks 173 to 176 of channel 0
``R`` symbols
Spacing of 64 tracked    Window             Masks 251 to 258 of channel 6
Run kept when the        Period             Register reads of channel 4
predicted symbol passes
State kept when the      Registers          Register reads
channel becomes active
State kept while         Registers          Register reads
``predict_enable`` is 0
Prediction whatever      Disabled           Masks ahead of the predicted symbols
``predict_enable`` holds
A pass that started      Renewed            Mask 36 of both channels
before a clear takes
part
======================== ================== ============================================

6.5 Results and Open Points
---------------------------

The sign-off bench check of the revision (``signoff run
signoff/tfm_predict.toml --only design,bench``) passed all twelve runs on
the RTL of ``eco/10-rtl.patch``, with 23.2 s of simulation in all. The
run of the revision gave the figures below.

==================== =========== ============= ==========
Run                  Core cycles Masks checked Result
==================== =========== ============= ==========
``predict_phases``   3,751,996   392           BENCH PASS
==================== =========== ============= ==========

``predict_phases`` runs past the default watchdog of 3,000,000 core
cycles, so its entry sets ``+timeout_cycles=5000000``. On the frozen RTL,
which has no prediction, it failed on the first mask that carries a
predicted span (channel 0, pass 176). When the control phases were run
alone on the frozen RTL, they passed the disabled phase and failed on the
identification register at the start of the registers phase.

``predict_phases`` and ``last_cell`` were also run on the RTL of the
revision with one line changed, or with the engine from before the
last-cell fix, one change at a time. Each change made one of the two runs
fail, as the table below shows.

====================================== ================== ==========================================
Change                                 Failing run        First failure
====================================== ================== ==========================================
``lead < 6'(REFRESH)`` in the paint    ``predict_phases`` Mask of channel 0, pass 176, beat 2
decision of ``tfm_classify.sv``
``hit_clear`` tied to 0 in             ``predict_phases`` ``HIT_COUNT`` of channel 5 reads 2, not 0
``tfm_regs.sv``
``!predict_enable`` left out of the    ``predict_phases`` ``TRACK_STATE`` of channel 1 reads
clear of the tracking state                               0x00100024, not 0
``tfm_engine.sv`` from before the      ``last_cell``      Mask of channel 4, pass 8, beat 3
last-cell fix
====================================== ================== ==========================================

In run ``last-cell-signoff`` the twelve runs passed on the synthesized
and final netlists of the revision (sign-off check ``gatesim``, 24 of 24
items), and the sign-off mutant draw met its bars with 28 of 30 mutants
caught over all modules and 19 of 20 in control logic. Two survivors are the base survivors of section 5. The
third sets bit 0 of the constant in ``engine_part <= '0`` of the
classifier. It passed the prediction runs of that list, also with the
impulses on consecutive symbols of the disabled phase, which were added to
expose it, and no bench case can catch it: the mutant is equivalent at the
block, as the miter below proves. An earlier form of
the runs also let through an inverted write condition of the match count
of one channel. It was hidden because the two channels of the stripes
phase had their events on the same symbols, and the second channel of that
phase now has events of its own, which catch it.

``make predict-mutant-proof`` runs a SymbiYosys miter of the patched
classifier against this mutant (``eco/proof/``), with two engines. Both
copies share one clock, and each copy's clock gate is modelled as an
enable taken from its own ``clock_enable``, or from the gate's SE pin.
Reset is asserted in the first clock and free after it, and the other
inputs are free. The miter asserts that every output but
``clock_enable`` is equal in every clock. Three auxiliary assertions are
proved with it: every other register is equal, ``engine_part`` is equal
except ``00`` against ``01`` in the clock after a reset, and the last
engine number is below two. The tasks give the following results.

================ ============================================== =================
Task             Model                                          Result
================ ============================================== =================
``block_prove``  ``predict_enable`` low in the clock after a     PASS, induction
                 reset, functional mode                          at step 2
``scan_prove``   the same, with the gate's SE pin free           PASS, induction
``block_cover``  the same; the gate enables and ``engine_part``  every cover
                 differ, and a track write follows a reset       reached
``free_bmc``     ``predict_enable`` free                         FAIL at step 7,
                                                                 as it must
================ ============================================== =================

The block gives the first of these models: ``predict_enable`` is a
``core_clk`` register of the shell with the same reset as the
classifier, so it is low in the first clock after every reset, and the
mutant's ``engine_part`` bit drops at the gate edge that it opens
itself. The only difference left is that one edge of the classifier's
gated clock after each reset. Without the block's reset, the classifier
alone is told apart in seven clocks: a header from engine 0 with
``predict_enable`` high and no grant since the reset starts a tracking
step in the mutant. The proof covers the classifier RTL, not the
netlist, and scan unload of ``engine_part`` after a reset is outside it.

The saturated load of the distance counter (design review, finding P1) is
reached by no bench run, because the testbench fails any schedule with a
symbol that no pass reads. ``make predict-p1-proof`` proves it on the
patched classifier with two engines (``eco/proof/p1_saturation.sv``). The
clock gate is modelled as in the miter with its SE pin free, reset is
asserted in the first clock, and every other input is free. The proof
keeps its own distance from the last event, loaded from
``(n - u - E) mod 4096`` in the load clock, set to 1 by an event and
counted up at every other stepped row without a wrap. It asserts that the
counter equals this distance saturated at 64 in every clock of the step
and of the age check, and that every event leaves the spacing, match
count, hits and misses of the rule of specification section 12.3 with
this distance. ``eco/proof/derive_p1.sh`` also derives a copy whose load
keeps the low 7 bits of the distance, which must fail the counter
assertion. The tasks gave the results below in 44 s.

================ ============================================== =================
Task             Model                                          Result
================ ============================================== =================
``prove``        patched classifier                             PASS, induction
                                                                at step 3
``reach``        the same; a load from 138 on a run and an      reached at
                 event 30 rows later (168 symbols)              step 66
``unsaturated``  load truncated to 7 bits                       FAIL at step 7,
                                                                as it must
================ ============================================== =================

The distance is counted without a wrap, so a stall of 4,096 symbols or
more (finding P2) is outside the proof. It takes ``n - u`` and ``E`` from
the classifier's own registers, and covers the RTL, not the netlist.

The outcomes of section 4.3 of the interface datasheet that need a register
access in an exact clock of a pass are not covered. They are a counter
write or a ``TRACK_STATE`` read in the clock of a write-back, and
``predict_enable`` written during a pass. The model refuses these cases.
Spacings across the 4096-symbol wrap are covered by the unit tests alone,
and the cases are generated for two engines only.
