.. ------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ------------------------------------------------------------------

=====================================
TFM Design Review Record
=====================================

1. Findings of the First Review
===============================

The plan was reviewed against the requirements before design work, and
each finding below was fixed in the plan. The last column names the
testbench run or flow run of this project that covers it. Testbench runs
are those of the verification plan, section 4, and flow runs are recorded
in ``runs/``.

===== ============================================ ======== ============================================ ===============================================
ID    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
DR1   Channel-to-engine mapping ``c mod 4`` put    serious  Engine ``c / ceil(8 / ENGINES)``, so each    ``check_history_tiles`` on
      the banks of one engine in two tiles, and                 engine's banks stand in its own tile     the placed database, and the congestion maps
      six 128-bit buses crossed tiles                                                                    of runs ``route-first``, ``route-second`` and
                                                                                                         ``clean-signoff``
DR2   A pass starting just after its channel's     serious  Pass start and commit of one channel are     Run ``commit_race``
      commit began read a half-written row 0                exclusive, count advances with the fourth
                                                            write
DR3   A short pass after a long one read out       serious  Readout covers only labels allocated in the  Run ``readout``
      stale entries of the earlier channel                  pass
DR4   Label 63 merged into a real region and grew  serious  Labels 0 to 62 allocated, 63 never merges    Run ``overflow``
      its box with every later overflow region              and is painted as burst
DR5   An impulse across a steady ingress stripe    serious  Level 3 marks persistent minislots, which    Run ``stripes``
      became one region that fits no class                  are not labeled and are painted as ingress
DR6   A re-enabled channel used its old history    serious  Enable clears symbol count and primed state, Run ``enable``
      and floor                                             effective between bursts
DR7   A core reset cut a mask, and receivers       serious  Beat index and sequence number in each       Run ``resets`` (core reset alone mid-traffic,
      resuming mid-burst caused a false framing             beat, discard to the first ``bin_last``      first access after the reset)
      error                                                 after reset
DR8   A 24 um engine channel reached 78% with      serious  Banks abut, engines spread north, 65%        ``check_floorplan`` region densities on the
      hold buffers and halos                                region limit, outline fixed at RTL freeze    placed databases, and ``check_utilization`` on
                                                                                                         the routed ones, runs ``route-first``,
                                                                                                         ``route-second``, ``clean-signoff``,
                                                                                                         ``frozen-signoff``, ``final-signoff``,
                                                                                                         ``closure-signoff``,
                                                                                                         ``wide-clock-signoff``,
                                                                                                         ``clock-eco-signoff`` and
                                                                                                         ``split-clock-signoff``, with their
                                                                                                         congestion maps (of the prediction
                                                                                                         revision alone in the last two)
DR9   The classifier region could not hold the     serious  Region sized for the prediction revision     ``check_floorplan`` classifier density at base,
      prediction logic                                                                                   runs ``place-two``, ``route-first``,
                                                                                                         ``route-second`` and ``clean-signoff``
DR10  Gated SRAM clocks put SRAM pins 40 ps        serious  SRAM clocks ungated, few coarse unit gates,  ``clock_report`` insertion and skew on the
      behind flip-flops on one tap                          skew split 30, 30 and 20 ps                  clock-tree and routed databases, runs
                                                                                                         ``cts-trunk``, ``route-first``,
                                                                                                         ``cts-second``, ``route-second``,
                                                                                                         ``clean-signoff``, ``final-signoff``,
                                                                                                         ``closure-signoff``,
                                                                                                         ``wide-clock-signoff``,
                                                                                                         ``clock-eco-signoff`` and
                                                                                                         ``split-clock-signoff``
DR11  Estimates summed to 42,000 cells and hold    minor    Estimates corrected to 46,000, utilization   Cell count of the first synthesis (run
      buffers were not counted                              measured on the routed database              ``synth-trial``) and utilization of the
                                                                                                         first routed database (run ``route-first``)
DR12  Software could not tell the base revision    minor    Revision field in the identification         Run ``registers``
      from the prediction revision                          register
DR13  Feature updates in a run of one label read   minor    Forwarding of updates in flight              Run ``stripes`` (full-width impulse row)
      an entry not yet updated
===== ============================================ ======== ============================================ ===============================================

2. Findings of the Second Review
================================

A second reading of the plan and the requirements, with nothing run,
gave the cases below. Each was settled in the specification before the
RTL was written.

===== ============================================ ======== ============================================ ===============================================
ID    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
R1    Regions anywhere in the 64-symbol window     serious  A region is painted only when its newest     Run ``stripes`` (an old region is not painted
      were painted, so one impulse erased a                 row is new since the previous pass, and the  again), and the expected masks of every run
      channel for 64 symbols                                sequence number says which symbols the mask
                                                            governs (specification, sections 8.1, 8.3)
R2    The overflow label's box erased minislots    serious  A 240-bit map of label-63 columns in new     Run ``overflow``
      that held no interference                             rows is painted instead of a box
                                                            (specification, section 7.4)
R3    An asynchronous reset assertion reached      serious  Assertion and release of both resets are     Run ``resets`` (resets at minimum length, in
      synchronous-reset flip-flops in different             synchronized, with the added clocks in the   each cycle of a register transfer)
      cycles and could damage a register write              minimum reset length (specification,
                                                            section 10.2)
R4    A core reset during a register read could    serious  Crossing address, write-data and read-data   Run ``resets`` (``SWEEP`` of the core reset
      return 0 with a normal acknowledge                    registers are not reset, and the core reset  over every cycle of a read)
                                                            outlasts the shell's capture
R5    Prediction would count one impulse several   serious  Rule set for the prediction revision:        Run ``predict_phases`` of the prediction
      times and compare wrong spacings                      absolute symbol numbers, an impulse recorded revision
                                                            only when its first row is new, impulse
                                                            regions of one symbol combined
R6    The classifier region (2,400 um2) would      serious  At least 2,750 um2 reserved for the          ``check_floorplan`` classifier region area and
      reach 75% after the prediction drop                   classifier and prediction, region            density at base
                                                            recomputed from the first routed database
===== ============================================ ======== ============================================ ===============================================

3. Findings of the Prediction Review
====================================

The prediction design of the specification (section 12) and the
interface datasheet (sections 4.2 and 4.3) was reviewed against the
requirements before its RTL was written, by working concrete cases
through the written rules. The findings and their outcome are listed
below. The runs are those of the prediction revision (verification
plan, section 6).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A distance counter of 7 bits loaded from ``n - u - E = 138``
       after a stall wrapped to 10, so an event 168 symbols later read as
       spacing 40 and armed a false prediction
     - medium
     - The load saturates at 64 (section 12.7)
     - ``make predict-p1-proof``, a proof by induction that the counter
       holds the distance from the last event saturated at 64, which fails
       on a copy with a 7-bit load (verification plan, section 6.5). No
       bench run reaches the case
   * - P2
     - A stall of 4,096 symbols or more made an old prediction look
       current, since ages are 12-bit
     - medium
     - None. The base revision's ``u`` has the same 12-bit limit, and a
       ``mask_ready`` stall of 86 ms is outside normal operation
     - Not covered
   * - P3
     - A channel becoming active in the write-back clock of its running
       pass was ordered by neither document
     - medium
     - A clear wins over the write-back (specification, section 12.5,
       and interface datasheet, section 4.3)
     - Run ``predict_phases``, renewed phase (reactivation during a
       pass); the exact clock is not exercised
   * - P4
     - A stripe that splits an impulse into parts starting on different
       rows gave two events one symbol apart and ended the run
     - medium
     - None. Listed as a limit of the event rule (section 12.2), since
       combining the parts needs the span of every row of a pass
     - Not covered by a run of its own
   * - P5
     - An impulse whose first row alone is not classed as impulse, and
       whose two rows straddle a pass, is never recorded
     - medium
     - None. The first-row rule was fixed with the base revision, and
       such an impulse is only partly detected
     - Not covered
   * - P6
     - Periods of 64 symbols or more (such as 398 symbols at 120 Hz) are
       never predicted
     - medium
     - The 63-symbol limit and its reason stated (section 12.1)
     - Run ``predict_phases``, window phase (spacing 63 predicted, 64
       never armed)
   * - P7
     - After an overrun a prediction can be read before any mask
       carries it
     - low
     - Stated in section 12.4
     - Not covered
   * - P8
     - The hit and miss counters also count predictions that no mask
       carried
     - low
     - Stated in section 12.3
     - Run ``predict_phases``, registers phase (counters)
   * - P9
     - Whether a pass that takes no part spends the tracking clocks was
       open
     - low
     - Left free, as no readout latency is specified (section 12.5)
     - Run ``predict_phases``, disabled phase (prediction disabled gives
       the base masks)
   * - P10
     - ``TRACK_STATE`` was described as the state of the last pass,
       which is wrong after a clear
     - low
     - Described as the current state (interface, section 4.2)
     - Run ``predict_phases``, registers and renewed phases (state reads
       after clears)

The cases that held include the 100, 120, 140 and 160 example of section
12.6 (covered by the period phase of run ``predict_phases``), one event
per symbol of an impulse split by persistent stripes, the 4,096 wrap of
symbol numbers (unit tests of the model only), and prediction disabled
giving exactly the base masks (the disabled phase of run
``predict_phases``).

4. Findings of the Floorplan Review
===================================

The outline derived again at 50% from the closed base (specification,
section 13) was reviewed against the requirements before the full runs,
by working the region sizes and densities of both revisions, the pin
ranges, the trunk and tap positions and the congestion of the placed,
clock-tree and globally routed databases of run ``outline-trial``
through the derivation. The findings and their outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The base clock tree read 357.4 ps of insertion against 350 ps
       (run ``outline-trial``). Three delay stages ahead of engine 0's
       gate added 80 ps where 72 ps was figured, and its latest register
       came 9.4 ps past the matching ceiling
     - high
     - Delay matching takes a stage back out of a tap whose latest sink
       passed the ceiling (specification, section 14)
     - Clock report on the tree and final databases of both revisions
       in run ``outline-signoff``
   * - F2
     - The classifier floor of 2,450 um2 was derived from 1,508 um2
       called classifier cells, which are the cells of every unit in the
       old region. The floor leaves 18 um2, so a wider pair channel fails
       it
     - medium
     - The derivation names the figure as the region's cells and states
       that neither the pair channels nor the ingest region can grow
       (section 13.2). The limit itself is the region density
     - Density of the classifier region at 65% on the ECO database of
       the prediction revision in run ``outline-signoff``
   * - F3
     - The typed test-pin range ended inside history bank 1's pin-edge
       keep-out after the shrink, and six scan pins stood beside the
       bank. The floorplan check tested only the range
     - medium
     - The range is derived from tile 0's channel, and the floorplan
       check fails a pin on the span of a keep-out that reaches its edge
     - Floorplan check item "no pin beside a keep-out", which fails on
       run ``outline-trial`` and on its self-test copy
   * - F4
     - A clock gate joins the first trunk stage when its registers lie
       within 60 um, and the statistics gate sits near that reach, so it
       takes a different stage in each revision
     - medium
     - None. Delay matching sets each tap against the same target,
       whichever stage drives it
     - Clock report of both revisions in run ``outline-signoff``
   * - F5
     - Region density counts the pin-edge keep-outs and the cut rows as
       free area, so 65% is about 73% of an engine channel's rows and
       84% of the statistics region's
     - medium
     - None to the measure. The specification states the row
       equivalents (section 13.2)
     - Detailed-route violations and legalization of run
       ``outline-signoff``
   * - F6
     - The strip under statistics banks 5 to 7 carries the busiest
       tiles (M4 about 90% of the guides), and setup after repair at
       global route was +17.5 ps against a margin of 25 ps
     - medium
     - None before the full run. The strip keeps its height and the
       pair channels their width
     - Run ``outline-signoff``: no global-route overflow and 0 router
       violations in both revisions, but the prediction revision's worst
       setup path (+9.3 ps at SS) crosses the strip, and its first ECO
       reroute left -36.7 ps there before the second round mended it
   * - F7
     - The engine channels lost 1.3 um, all of it in the west gap
       between bank 0 and the feature table, which is placed 4 um from
       the odd bank
     - low
     - None
     - Engine densities and detailed-route violations of run
       ``outline-signoff``
   * - F8
     - The x of the second trunk stage (130 um) is typed, not derived
     - low
     - None. It stands in the writer strip, 2.4 um inside tile 2's
       channel and clear of row buffer 1's keep-out
     - Clock report of both revisions in run ``outline-signoff``. No
       check holds the trunk position itself
   * - F9
     - The north taps of tiles 0 and 2 aim at points inside the row
       buffers and rely on legalization
     - low
     - None. This predates the new outline
     - Clock report of run ``outline-signoff``
   * - F10
     - The outline text called 524 rows the tallest core at 31,255 um2,
       which is 523 rows, and gave no margin to the aspect limit
     - low
     - Text corrected (section 13.1). 4,105 sites give exactly 1.5500
     - Sign-off goals ``die_area_um2`` and ``die_aspect_ratio``
   * - F11
     - Utilization forecast of 49.6% and 54.2% against the bands
     - low
     - None. The base can take about 335 um2 more and the prediction
       revision about 245 um2
     - Utilization check on the ECO databases of run
       ``outline-signoff``
   * - F12
     - The strip was given as 15.1 um, of which 14.85 um hold rows, and
       the pair channel's rows as 1.9 um (1.944 um)
     - low
     - Text corrected (section 13.2)
     - None needed
   * - F13
     - Run ``outline-trial`` was made before the flow review changes and
       the fixes above
     - medium
     - The full run starts from an empty build folder at the fixed flow
     - Run ``outline-signoff``
