.. ------------------------------------------------------------------
.. interface.rst
.. Ports, links and registers of the mapper
.. ------------------------------------------------------------------

=====================================
TFM Interface Datasheet
=====================================

1. Ports
========

The ports of ``tfm`` are listed below by interface. Budgets count from the
mean clock arrival at the registers.

=================== ===== ====== ============ ============================================
Port                Dir   Width  Clock        Function
=================== ===== ====== ============ ============================================
``core_clk``        in    1      clock        Core clock, 941 ps
``core_rst_n``      in    1      async        Core reset, active low
``bin_valid``       in    1      core_clk     Bin beat valid
``bin_data``        in    64     core_clk     Two bins, I and Q, 16 bits each
``bin_channel``     in    3      core_clk     Channel of the beat
``bin_last``        in    1      core_clk     Last beat of a burst
``bin_ready``       out   1      core_clk     Beat accepted when high with bin_valid
``mask_valid``      out   1      core_clk     Mask beat valid
``mask_data``       out   64     core_clk     16 minislots and beat header
``mask_channel``    out   3      core_clk     Channel of the mask
``mask_last``       out   1      core_clk     Beat 14 of a mask
``mask_ready``      in    1      core_clk     Beat taken when high with mask_valid
``reg_clk``         in    1      clock        Register clock, 10 ns
``reg_rst_n``       in    1      async        Register shell reset, active low
``reg_req``         in    1      reg_clk      Request, four-phase
``reg_write``       in    1      reg_clk      1 for a write
``reg_addr``        in    12     reg_clk      Word address
``reg_wdata``       in    32     reg_clk      Write data
``reg_ack``         out   1      reg_clk      Acknowledge, four-phase
``reg_rdata``       out   32     reg_clk      Read data
``test_mode``       in    1      static       Test mode
``scan_en``         in    1      static       Scan shift enable
``scan_in``         in    16     core_clk     Scan chain inputs (chain 15 on reg_clk)
``scan_out``        out   16     core_clk     Scan chain outputs, 0 unless test_mode
=================== ===== ====== ============ ============================================

The timing budgets of the interfaces are listed below.

============= ===== ====================== =====================
Interface     Edge  Input delay            Output delay
============= ===== ====================== =====================
Bin link      west  420 ps                 420 ps
Mask link     east  470 ps                 470 ps
Register port north 4.5 ns                 4.5 ns
Scan (shift)  south 4.5 ns                 4.5 ns
============= ===== ====================== =====================

2. Bin Link
===========

A beat is transferred on a rising edge of ``core_clk`` where ``bin_valid``
and ``bin_ready`` are both high. ``bin_data``, ``bin_channel`` and
``bin_last`` are read only then. The sender may hold ``bin_valid`` low for
any number of cycles inside or between bursts.

The data of a beat is given below. Values are two's complement.

======= ===================
Bits    Content
======= ===================
15:0    I of bin 2j
31:16   Q of bin 2j
47:32   I of bin 2j+1
63:48   Q of bin 2j+1
======= ===================

``bin_ready`` is a register output. It is low while the core is in reset
and high otherwise, because the history writer always has a free symbol
buffer (specification, section 6). Bursts, framing errors and the discard
after reset are defined in the specification, section 4.

The outcomes where requests meet on one resource are listed below.

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
Framing error in the middle of a burst          Minislots graded before the error keep their
                                                updated statistics. The symbol is not
                                                committed. Sticky bit and counter record it.
Channel disabled while its burst is arriving    The enable in force at the burst's first beat
                                                applies to the whole burst.
Commit of a channel against the start of a      Exclusive. Whichever is decided first runs,
pass of the same channel                        and the other waits. The pass sees either all
                                                four words of the new symbol or none.
Commit against an engine read on one bank       The engine read is served, and the writer
                                                retries in the next clock.
=============================================== ===============================================

3. Mask Link
============

A beat is transferred on a rising edge of ``core_clk`` where
``mask_valid`` and ``mask_ready`` are both high. While ``mask_valid`` is
high and ``mask_ready`` is low, the beat is held unchanged. While
``mask_valid`` is low, ``mask_data``, ``mask_channel`` and ``mask_last``
are 0. The format of a beat is given in the specification, section 8.3.

``mask_ready`` may stay low for any time. The engines then stop at their
readout, and new symbols are still committed. A channel whose pass cannot
start before it is due again is counted as an overrun.

4. Register Port
================

4.1 Handshake
-------------

The port is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
block performs the access exactly once and raises ``reg_ack``, with the
read data on ``reg_rdata`` for a read. The master then drops ``reg_req``,
and the block drops ``reg_ack``. The master may raise ``reg_req`` again
only after ``reg_ack`` is low. ``reg_rdata`` is 0 while ``reg_ack`` is low
and after a write.

An access takes about four ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``, because the request and the acknowledge each pass a
two-stage synchronizer. No register has a read side effect.

4.2 Register Map
----------------

The registers of both revisions are listed below. Addresses are word
addresses. Every address that is not listed reads 0 and ignores writes,
and both are acknowledged. In the base revision this holds for the whole
range 0x800 to 0x8FF, which the prediction revision uses. The reset values
apply after a core reset. A reset of the register shell alone changes no
register.

======== ================== ====== ========== =====================================================
Address  Name               Access Reset      Fields
======== ================== ====== ========== =====================================================
0x000    ``ID``             RO     see text   [31:16] 0x7F4D, [8] revision (0 base, 1 predict),
                                              [7:4] ENGINES, [3:0] refresh symbols
0x001    ``ENABLE``         RW     0x00       [7:0] channel enable
0x002    ``LEVEL``          RW     0x00405020 [7:0] elevated_delta, [15:8] strong_delta,
                                              [23:16] crest_delta, [24] strong_only
0x003    ``TRACK``          RW     0x20034004 [7:0] floor_rise, [15:8] peak_decay,
                                              [18:16] mean_shift, [31:24] persist_delta
0x004    ``PERSIST``        RW     0x10       [7:0] persist_count
0x005    ``SHAPE``          RW     0x04081802 [7:0] impulse_max_rows, [15:8] impulse_min_width,
                                              [23:16] ingress_min_rows, [31:24] ingress_max_width
0x006    ``SELECT``         RW     0x070002   [7:0] min_cells, [15:8] min_strong,
                                              [18:16] erase_enable
0x008    ``STATUS``         W1C    0          [7:0] framing, [15:8] overflow, [23:16] overrun,
                                              bit c of each field for channel c
0x010+c  ``FRAMING_COUNT``  RC     0          [15:0] framing errors of channel c
0x018+c  ``OVERFLOW_COUNT`` RC     0          [15:0] overflowed passes of channel c
0x020+c  ``OVERRUN_COUNT``  RC     0          [15:0] overruns of channel c
0x028+c  ``SYMBOL_COUNT``   RO     0          [11:0] symbol number of channel c
0x030+c  ``MASK_COUNT``     RC     0          [15:0] masks of channel c whose beat 14 was taken
======== ================== ====== ========== =====================================================

Fields not listed read 0, and writes to them are ignored. In the base
revision the ``ID`` register reads ``0x7F4D0042`` with four engines, and
``0x7F4D0024`` with two. In the prediction revision bit 8 is 1, so it
reads ``0x7F4D0142`` with four engines and ``0x7F4D0124`` with two. A
``mean_shift`` of 0 acts as 1.

RC registers are 16-bit counters that saturate at 0xFFFF, and a write of
any value clears them. ``SYMBOL_COUNT`` is cleared by a core reset and
when its channel becomes active again, and writes to it are ignored.
``mean_shift`` reads back as written.

The prediction revision adds the registers below, for the function given
in the specification, section 12. Channel ``c`` is 0 to 7.

======== =================== ====== ===== ====================================================
Address  Name                Access Reset Fields
======== =================== ====== ===== ====================================================
0x800    ``PREDICT_CONTROL`` RW     0     [0] predict_enable
0x810+c  ``TRACK_STATE``     RO     0     [11:0] last event symbol E, [17:12] spacing S,
                                          [19:18] matches M, [20] valid, [21] armed (M = 3)
0x818+c  ``TRACK_SPAN``      RO     0     [7:0] first minislot, [15:8] last minislot of the
                                          last event
0x820+c  ``HIT_COUNT``       RC     0     [15:0] events of channel c at a predicted symbol
0x828+c  ``MISS_COUNT``      RC     0     [15:0] predictions of channel c that ended
                                          without their event
======== =================== ====== ===== ====================================================

``TRACK_STATE`` and ``TRACK_SPAN`` show the current tracking state of
channel ``c``, which is 0 after a clear. ``HIT_COUNT`` and ``MISS_COUNT``
follow the rules of the other RC registers, except that one pass can add
more than 1 in one clock. The other addresses of the range read 0 and
ignore writes.

4.3 Concurrent Events
---------------------

The outcomes where a register access meets an update by the core in the
same clock are listed below.

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
STATUS write of 1 to a bit that the core sets   The bit stays 1 (set wins).
in the same clock
Counter write in the same clock as an event     The counter reads 1 (the clear applies first,
                                                then the event counts).
ENABLE write while a burst of that channel is   The new value applies from the channel's next
arriving                                        burst.
ENABLE write to 0 while a pass of the channel   The pass completes and its mask is sent.
is running
ENABLE 0 to 1                                   Clears the channel's symbol count, symbol
                                                number, primed flag and last-pass number at
                                                the first beat of the channel's next burst,
                                                where the channel becomes active again. Masks
                                                of passes started before then keep the old
                                                numbering.
Write of a threshold while bursts arrive        The new value applies from the next minislot
                                                graded after the write. Writes between bursts
                                                give a defined result.
Write of ``strong_only``                        The new value applies from the next pass
                                                that starts after the write.
Write of a class rule while a mask is painted   A pass takes the class rules once, when the
                                                classifier begins it after its labeling, so
                                                a write applies to every pass that the
                                                classifier has not begun. Writes between
                                                passes give a defined result.
Read or write to 0x800 to 0x8FF (base)          Read 0, write ignored, acknowledged.
``predict_enable`` written while a pass is      The pass has the outcome of the write made
between its start and the end of its tracking   before it or of the write made after it.
step (predict)                                  Writes between passes give a defined result.
``predict_enable`` written 0 (predict)          The state of every channel is cleared in the
                                                clock after the write, so a later read of
                                                ``TRACK_STATE`` or ``TRACK_SPAN`` returns 0.
Read of ``TRACK_STATE`` or ``TRACK_SPAN``       The state before the pass when the read is
while a pass of the channel is in the           performed in or before the clock of the
classifier (predict)                            write-back, the state after it otherwise.
``HIT_COUNT`` or ``MISS_COUNT`` write in the    The counter reads the hits or misses of that
clock where a pass writes back (predict)        pass (the clear applies first).
A channel becomes active between the start      The channel's tracking state is cleared, also
of a pass of its earlier enable and the end     when the clear falls in the write-back clock.
of that pass's tracking step (predict)          That pass takes no part in prediction, and its
                                                mask equals the base revision's.
=============================================== ===============================================

5. Resets
=========

The effect of each reset alone is listed below. Reset timing and minimum
lengths are given in the specification, section 10.2.

================ =====================================================================
Reset            Effect
================ =====================================================================
``core_rst_n``   ``bin_ready`` and ``mask_valid`` are low while the core is in reset.
                 A mask being sent is cut. Registers return to their reset values,
                 counters and sticky bits clear, and every channel becomes disabled and
                 unprimed with no symbols. A register request waits without
                 acknowledge until the core is out of reset, and is then served. An
                 access whose acknowledge the shell has sampled before the reset
                 returns its data normally. The core can clear an acknowledge less
                 than one ``reg_clk`` cycle old before the shell samples it. That
                 access is performed again after the reset, so a read returns the
                 reset value. After the reset the ingest discards beats up to and
                 including the first ``bin_last``.
``reg_rst_n``    ``reg_ack`` is low and requests are ignored while the shell is in reset.
                 The core keeps its configuration and keeps running. A request that is
                 high when the shell leaves reset is served as a new access, once the
                 core has dropped its acknowledge of any earlier access.
================ =====================================================================

Because the handshake is four-phase on both sides of the crossing, it
recovers from a reset of either side in any phase. A write that a core
reset makes the shell repeat is performed again on the reset registers.
