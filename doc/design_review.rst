=========================
Eeklo-PRX design review
=========================

The plan was reviewed twice before design work, and each of its two later changes, to a steered ADC
phase and to a top strip of channel slices, once more, each time by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and corners, clock and power
plans and the design's own hazards. Each fault below has its failing case, the fix taken into
*Eeklo-PRX specification* or the reason for none, and the run that covers it. Testbench runs are
named as ``prx_channel_tb +test=NAME`` and ``prx_top_tb +test=NAME``.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Lane 17's precursor is lane 0 of the next cycle, which the interpolator did not
       produce, so ``y(17)`` lacked its precursor term and the LMS an operand.
     - high
     - The interpolator makes 19 points per cycle, the 19th being the next cycle's lane 0.
       The pointer range is 0 to 34 and a bubble fires above 34.
     - Every ``prx_channel_tb`` run compares the design with the model, and
       ``+test=ppm_up`` does so with a strong precursor. (The pointer sweep of the removed
       ``+test=pointer`` covered the pointer range 0 to 34, which no longer exists.)
   * - R2
     - The loop count of 12 left out the cycle a sample waits in the window, so the loop took
       13 cycles with the pointer in the middle word and 14 in the oldest, with no room left.
     - high
     - Loop filter and accumulator merged into stage 10, the accumulator placed at the
       interpolators, no copy stage. The loop takes 11 (middle) or 12 (oldest) cycles from
       the capture of the oldest sample used.
     - Loop latency assertion, failing above 14, in every ``prx_channel_tb`` run, which now
       checks both window selects (11 cycles with ``p = 18``, 12 with ``p = 17``).
   * - R3
     - Reducing six 8x8 products per lane in one stage needs about 530 to 680 ps, against
       about 524 ps left at SS with 5% OCV and scan flops, which would need SLVT over most of
       the FFE, beyond the 35% cap.
     - high
     - Booth radix-4 products with the compression split over stages 3 and 4. An extra FFE
       stage is allowed within the loop's two spare cycles.
     - Sign-off setup at SS with scan flops and clock gates on the placed and routed
       partition, and the SLVT share script, from the first placed run.
   * - R4
     - During reset the valids are 0, so valid-gated clock gates stay shut and the registers
       behind them (decision, pattern state, lock flag, log pointer, BIST fail flags) keep
       stale values. A mid-traffic reset then leaves the checker locked behind the stream
       and raises a spurious event.
     - high
     - The clock gate wrapper ORs the local reset into the enable, and the minimum reset
       length counts those edges.
     - ``prx_channel_tb +test=reset_mid`` (reset in traffic, then a clean stream and no
       event), ``prx_top_tb +test=resets``, and the four-state simulation after reset from
       random and all-ones starts.
   * - R5
     - A source 100 ppm faster than the ADC moves the pointer back 18 samples in 10,000
       cycles, and each wrap dropped symbols, reseeded the checker and restarted the windows.
     - high
     - Below the sample rate the pointer is tracked with bubbles. Above it, a slip drops one
       flagged symbol, the checker steps past it and leaves that cycle and the next
       unchecked, lock and codeword window survive, no event is raised, and slips and
       unchecked symbols are counted.
     - ``prx_channel_tb +test=ssc_down`` (bubbles, no slip) and ``+test=ppm_up`` at
       +100 ppm (slips counted, lock kept, no event).
   * - R6
     - At a fraction wrap the pointer came from one phase value and ``mu`` from the next, so
       every lane sampled one UI off for a cycle, and a clean channel dithering at the wrap
       triggered in every codeword.
     - medium
     - ``mu`` is registered in stage 1 with the window it belongs to.
     - ``prx_channel_tb +test=residue_wrap`` (residue dithered across its wrap)
   * - R7
     - Coefficients of 8 bits updated by one LSB per cycle, with seven cycles of adaptation
       delay, swing by several LSB, which costs a third of the outer eye and can flip a small
       precursor's sign.
     - medium
     - Coefficients and ``h1`` live in 18-bit accumulators with 10 fraction bits, and the
       step is a register.
     - ``prx_channel_tb +test=lossy_adapt`` (long adaptation run with a bound on the swing
       once converged)
   * - R8
     - A stamp of 18 times the cycle plus the lane ignored the pointer, so two channels fed
       the same stream could differ by up to 35 symbols, and one channel's stamps jumped by
       18 at each bubble.
     - medium
     - The partition sends the sample position (pointer plus lane), and the top stamps
       samples less a fixed offset.
     - ``prx_top_tb +test=stamps`` (one stream on two channels at different phases, equal
       stamps)
   * - R9
     - BIST started during traffic leaves test patterns in the history and log, which later
       read as counts and entries.
     - medium
     - BIST starts only with every channel disabled, runs the all-zero background last and
       clears the log pointer and freeze at the end.
     - ``prx_channel_tb +test=bist`` and ``prx_top_tb +test=bist`` (reads after BIST return
       zeros, and a start with a channel enabled is refused)
   * - R10
     - The partition's IR run fed its M6 pins along their whole length, but the top joins
       them only where M7 crosses, so the sag along M6 between crossings (about 1.2% at a
       24 um pitch) was counted at neither level.
     - medium
     - M7 straps over the partitions at most 10 um apart, and the partition's IR run fed
       only at the crossings.
     - Sign-off IR check of ``prx_channel`` fed at the crossings, and of ``prx_top`` fed at
       the bumps.
   * - R11
     - With ``scan_en`` held at 1 on the clock gates' test enable, the flow's timer passes no
       edge through the gates, so shift hold behind them is not repaired, while sign-off
       times it at FF.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only the
       sign-off mode files hold them by case analysis.
     - Sign-off hold in mode ``shift`` at FF at both levels.

The steered ADC phase (third review) has since replaced three of these fixes. The window of
R1 now holds 21 samples and ``p`` is 17 or 18, with no bubble. The slip of R5 is now a drop
that the ADC interface marks (A3), and the stamps of R8 are times on the ADC's grid (A2). The
failing cases stand as found, and the current rules are those of the specification.

Two findings were not taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Finding
     - Severity
     - Reason for no change
     - Covered by
   * - N1
     - The sign-off cell ceilings of 74,000 and 56,000 are twice the estimates and would hide
       an overshoot.
     - low
     - The ceiling is deliberate, because synthesis settings alone move the count by half.
       ``FFE_TAPS`` is set apart from it, at the first synthesis, to come nearest 37,000
       cells per partition, and counts are reported against 37,000 and 28,000.
     - Cell counts in the run record of the first synthesis.
   * - N2
     - The event link's 340 ps output delay cannot be met behind a tree balanced to the
       partitions' insertion delay.
     - low
     - Port budgets count from the mean clock arrival at the top's registers, so the tree's
       latency cancels, and sign-off holds port registers within 30 ps of that mean. What
       remains is clock-to-output and the route to the pin, well within the budget.
     - Sign-off port budget and port register skew checks at the top.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Linear interpolation at one sample per symbol cannot follow a spread-spectrum input
       without errors. Between samples half a UI either side of a symbol centre
       (``mu = 0.5``) it gives a response of 0.25, 0.5 and 0.25 on three symbols, which
       closes the PAM4 eye, and at 5,000 ppm ``mu`` sweeps a whole sample in about 11
       cycles, too fast for the LMS.
     - high
     - Closed by the steered ADC phase (third review, A1 to A3). The ADC samples at a phase
       that the channel steers, and the interpolator applies only the residue against each
       word's own phase. The specified input range is now 5,000 ppm below to 100 ppm above the
       nominal rate, decided without error on a clean channel.
     - ``prx_channel_tb +test=ssc_down`` and ``+test=ppm_up``, rewritten for the steered ADC
       (see A1).
   * - S2
     - A Mueller-Muller detector on the raw ``y`` is biased by the postcursor that the DFE
       cancels, and with the precursor tap adapting, the LMS and the timing loop both act on
       the precursor and can walk the phase.
     - high
     - Fixed after RTL freeze, because the run below failed. With the detector on
       ``y(i) - h1*d(i-1)`` the loop walked early, since sampling early only grows the
       postcursor, which the adapted ``h1`` hides. The detector now uses its own tap ``g``,
       equal to ``h1`` while the loop is open and then held, following only half of each change
       of the first postcursor FFE tap. The precursor tap is held by default.
     - ``prx_channel_tb +test=lossy_adapt`` (phase settles and stays while the postcursor
       taps and ``h1`` adapt, model against RTL). It passes from seeds 1 to 3, with the phase
       at 17.999 after 3,000 closed-loop cycles.
   * - S3
     - Two codewords can pass their thresholds in one cycle, when one ends and the next
       starts in it, and the partition had one event slot.
     - medium
     - Fixed. A one-entry queue in the partition sends the second event one cycle later with
       its position moved by -18 (signed), the top stamps on arrival, and each channel has a
       two-entry buffer at the top. Since A2 the event carries an absolute grid time, and the
       queued event keeps its own time with no correction.
     - ``prx_channel_tb +test=double_event`` and ``prx_top_tb +test=stamps``.
   * - S4
     - The checker locks to a constant input. An all-zero cycle seeds an all-zero state,
       which satisfies both recurrences, so a line held at -3 reads as a clean pattern.
     - high
     - Fixed. An all-zero received cycle never seeds and drops lock. An inverted pattern
       never locks, because the complement of either PRBS does not satisfy its recurrence.
     - ``prx_channel_tb +test=constant_input`` (each constant level and an inverted pattern,
       no lock and no event)
   * - S5
     - A register access during BIST meets the collars on the macros, and a channel enabled
       during BIST writes history over the test.
     - medium
     - Fixed. BIST has sole use of the macros, the channels are held disabled, memory reads
       are acknowledged at once with 0, and the top's status shows BIST busy.
     - ``prx_top_tb +test=bist`` and ``+test=regs_collide``, ``prx_channel_tb +test=bist``.

Third review: steered ADC phase
===============================

The first full pass failed its down-spread and +100 ppm runs (S1), so the plan was changed: the
ADC samples on a clock whose phase the channel steers, and the interpolator applies only the
residue against each word's own phase. The changed plan was reviewed in the same way. Three
findings were taken in.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - The command led ``P`` by ``ADC_DELAY`` times the frequency term alone. A word's
       residue is taken against a newer ``P``, two cycles after the word enters the sample
       port register, so at the bottom of a 5,000 ppm SSC ramp ``r`` stood at 0.18 UI with
       ``ADC_DELAY`` right and at 0.54 UI with it three cycles short. Past half a UI the
       modular residue moves every lane by one symbol, with no mark. A phase change in the
       middle of a word also left part of its lanes 0.09 UI from the phase it reported.
     - high
     - The lead covers the whole delay from ``P`` to the residue of the word sampled at the
       command, ``ADC_DELAY`` plus the channel's ``K = 4`` stages. A trim adds ``r/64`` to the
       command in every producing cycle, so the mean residue is zero whatever the true
       latency. The ADC takes a new phase only at the start of a word.
     - ``prx_channel_tb +test=ssc_down`` and ``+test=ppm_up``, each with ``ADC.delay`` right
       and two cycles off either way: no decision error after lock, and an assertion on the
       residue. ``+test=residue_wrap`` for residues across the wrap of one UI.
   * - A2
     - Once the ADC framed its own words, 18 times the arrival cycle plus the position no
       longer counted time. The crossing's delay moves by up to a cycle between empty
       cycles, each whole UI that the ADC turns moves its framing by a sample, and each empty
       cycle adds 18, so two channels fed one signal stamped an event up to 17 samples apart.
     - medium
     - Each word carries ``adc_word_time``, its lane 0's time on the ADC's reference grid
       (locked to ``clk``) modulo 1,024 grid samples, with the word's phase as the low 6 bits.
       The partition sends the symbol's grid time modulo 1,024, and the top extends it from
       its cycle count less the pipeline and its copy of ``ADC_DELAY``.
     - ``prx_top_tb +test=stamps`` (one signal on all eight channels at different phases, ADC
       latencies and word offsets, ``ADC.delay`` right or two cycles off, a 1,000 ppm spread,
       channel 5 disabled for 1,400 cycles; stamps equal to the symbol's grid time and to
       each other within one grid sample)
   * - A3
     - After a dropped sample, the word before the marked one is interpolated while the
       marked word is in the sample port register, so its lane 17 takes a precursor two
       symbols on. With a precursor tap of -0.2 that moved lane 17 by more than half the eye,
       the error was counted a cycle before the mark, and at threshold 0 the drop raised an
       event.
     - medium
     - The mark is carried back onto the earlier word (flag E). The E cycle and the marked
       word's cycle (flag M) are unchecked, and lane 17 of the E cycle and lane 0 of the M
       cycle are left out of the LMS and detector sums.
     - ``prx_channel_tb +test=ppm_up`` (precursor of -0.2, threshold 0, marked drops at
       +100 ppm and on both sides of the top turning point of a 200 ppm spread: no event,
       and ``SLIPS`` and ``UNCHECKED`` as the model counts them)

One finding was not taken in.

.. list-table::
   :header-rows: 1
   :widths: 5 35 38 22

   * - Case
     - Finding
     - Reason for no change
     - Covered by
   * - A4
     - The 300 ps output delay on ``adc*_phase`` leaves no room for the clock tree's insertion
       delay at the south edge.
     - Port budgets count from the mean clock arrival at the registers, so the insertion
       delay cancels, as it does for the sample inputs at the same edge with the same 300 ps.
       What is left is the command register's clock-to-output and the short route from
       beside the south pins: 357.6 ps at the top, and 327.6 ps within the partition's
       330 ps output delay.
     - Sign-off port budget checks on ``adc*_phase`` at the top and ``adc_phase`` at the
       partition.


Fourth review: top strip by channel slices
==========================================

After release 1.0 the top's strip was 26.19 um tall with its cells at about 12%, because every
partition's return data, events, BIST status and scan pins ran point to point to the centre. The
plan was changed so that the strip is a row of channel slices over their partitions joined by
shared trunks (*Eeklo-PRX specification*, *Top level*). The changed plan was reviewed in the same
way. Four findings were taken in. The review's recount of the trunk nets (about 167 a side), the
strip height (about 9.4 um for the wires), the trunk stage timing, hold, the port budgets, the
stamps and the clearing by reset agreed with the plan. The strip's own runs are in a second top
testbench, ``prx_top_strip_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A read of channel 1 returns ``0x000000FF``, and slice 1's return register, gated on its
       valid bit, keeps it. A read of channel 2 then returns ``0x0000FF00``, which is ORed
       with the stale word, and the bridge answers ``0x0000FFFF``.
     - high
     - Fixed. Each slice masks its channel's read data with ``cfg_ack`` before the OR, and the
       return trunk's registers are never clock gated, so a stage that is not answering
       carries zero in every cycle.
     - ``prx_top_strip_tb +test=back_to_back`` (reads of two channels on one side with
       complementary values, back to back), and the four-state simulation with the return
       trunk among its checked points.
   * - S2
     - A read of channel 0 is in flight, which takes at least 12 cycles out through four
       slices and back, when ``reg_rst_n`` alone resets the crossing for a few ``reg_clk``
       periods. The first access after the reset, to channel 5, takes channel 0's late
       acknowledge and data.
     - medium
     - Fixed. Each request carries a 2-bit access tag out and the acknowledge brings it back,
       and the bridge takes only the answer with the tag of its current access. The
       specification restates the minimum length of ``reg_rst_n`` for the longer round trip,
       which stays 32 ``reg_clk`` cycles.
     - ``prx_top_strip_tb +test=reg_reset_sweep`` (``reg_rst_n`` alone in every cycle of a
       channel access, followed at once by an access to another channel on the same side).
       At the specified length the late answer always arrives during the reset, so the run
       passes with the tag compare removed too, and the tag itself cannot be seen at the
       ports. ``+test=reg_reset_short`` tries resets of 2 to 4 ``reg_clk`` cycles, below the
       minimum. It failed at 2 cycles through the crossing's handshake, not the tag: the
       ``clk`` half left reset before the ``reg_clk`` half had cleared its request toggle and
       served the old read again. The ``clk`` half now also takes the ``reg_clk`` half's reset
       through a synchronizer, so that its reset spans the other's, and the run passes (240 of
       240 points answered with the near channel's own value, on RTL).
   * - S3
     - A lower die loses the top row of bumps. The band beyond the last row holds the strip,
       at 2.6 times its former density, and the partitions' SRAM band, fed from one side only,
       and a one-dimensional estimate puts its drop at 1.8 to 4 times the drop between rows,
       against the top's 2% share.
     - medium
     - The top's IR is run on the trial outline with the real bump positions before the
       outline is fixed, and the north edge is set from the bump rows as well as from the
       nets. Either the edge stops at a bump row or the M8 and M9 meshes are widened over the
       north band.
     - The top's sign-off ``ir`` check and the IR report at 1.25 times peak power on the new
       outline.
   * - S4
     - With ``ev_ready`` held low and every channel raising an event in each codeword, the
       trunk stages hold 8 to 16 more words than release 1.0 held between its buffers and its
       FIFO, so the events sent and ``EV_DROPS`` no longer follow the specified drop rule.
     - medium
     - Fixed. The FIFO holds 24 words, so that with one word in each trunk stage the path
       stores 49 words as before. The specification gives the new storage's rules to the cycle
       and its drop rule, and the reference model follows them.
     - ``prx_top_tb +test=fifo_full`` (events, their order and ``EV_DROPS`` against the
       model, 49 words held) and ``prx_top_strip_tb +test=full_stall`` (a stall long enough to
       fill every buffer, trunk stage and FIFO entry).

Four further points were left to the design as details, not faults.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Point
     - How the design settles it
     - Covered by
   * - ``bist_done`` must wait for the status trunk.
     - The controller waits for the farthest slice, four cycles out, up to 19 in the channel
       and four back on the status trunk, before it samples the map and sets ``bist_done``,
       still within 5,200 cycles of the start.
     - ``prx_top_tb +test=bist`` and ``+test=bist_fault`` (a fault in channel 3, at depth 1),
       and ``prx_top_strip_tb +test=bist_done_depth`` (faults in the outer channels 0 and 7).
   * - An address that selects no channel has no slice to answer it.
     - The bridge answers addresses 9 to 15 itself in the cycle after the decode, with zero
       read data, and sends nothing on the trunks.
     - ``prx_top_tb +test=registers`` (writes and reads to every address that selects no
       channel, ``ADC_DELAY`` unchanged after them).
   * - Drops in two slices in one cycle.
     - Each side's 3-bit drop-count trunk adds each slice's drop to the count from upstream,
       and the centre adds both sides into ``EV_DROPS``, so every drop counts.
     - ``prx_top_strip_tb +test=drops_adjacent`` (drops of neighbouring slices in one cycle
       and in consecutive cycles, ``EV_DROPS`` against the model), which fails when a slice
       ORs its drop into the count. ``fifo_full`` and ``full_stall`` do not see that fault.
   * - The event trunk needs skid stages or an unregistered ready.
     - Neither. Each trunk stage holds one word and loads only when it is empty at the start
       of the cycle, so the only ready is the take signal of the next stage, one hop back, and
       ``ev_ready`` stops at the FIFO. A stage passes at most one word every two cycles, far
       above the channels' event rate.
     - ``prx_top_tb +test=fifo_full`` (49 words held, one word per cycle after the release)
       and the top's sign-off timing of the trunk stages.


Finding after release 1.0: line polarity
========================================

Found by the study of the locked workload run's failure (record *workload_cause*), not by a
review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - On an inverted line the detector tap ``g`` follows the first postcursor FFE tap with the
       wrong sign. The timing loop and the LMS then settle about 0.34 UI from the symbol
       centre, with taps of -84, 15 and h1 17 where the upright twin has 68, -7 and 8. The line
       counts natural errored symbols, and a codeword with one triggers an error spacing early.
       Release 1.0 has the fault (erratum).
     - high
     - Fixed in release 1.1 by a partition revision: tap 2 is taken with the main tap's sign and
       then halved (*Eeklo-PRX specification*, Mueller-Muller detector). The specification also
       gives the set-up for an inverted line and the procedure after a polarity change while
       running (*Eeklo-PRX specification*, Line polarity).
     - ``prx_top_strip_tb +test=line_polarity``; the locked ``prx_top_tb +test=workload``, and
       ``make workload-study`` (that run on seeds 1 to 8, its probe at 16 placements, inverted
       lines by mask); ``prx_channel_polarity_tb +test=ssc_inverted`` on PRBS31Q and PRBS13Q,
       ``+test=polarity_change`` with and without spread and ``+test=negated_taps``, each of
       which fails on release 1.0's rule (``make channel-polarity-sim-test``, in CI and in the
       release run).


Review of the detector tap revision
===================================

The revision under P1 and the specification's new section on line polarity were reviewed in
the same way before release 1.1's sign-off, by working cases through the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - The first procedure after a polarity change froze the loop for all nine accesses, about
       310 cycles from the freeze to the restore. At the steepest specified SSC ramp
       (68.6 LSB of ``freq`` a cycle) a frozen loop falls behind by ``68.6 * N^2 / 512``, about
       0.2 UI there, more than the 0.13 UI at which a lagging loop was seen to lose lock.
     - high
     - Every tap is read before the freeze, which then spans only the ``FFE_TAPS + 1`` writes
       (176 cycles, 0.064 UI from the ramp). The loop also loses the ramp's proportional share
       at once and restarts 0.08 to 0.14 UI behind, so under spread input the specification
       allows a few errored symbols while it pulls in and gives the twin bounds from 2,000
       cycles after the restore. Not fixed further: a single-write negation would need a new
       register field, and the revision changes no unit but ``prx_lms``.
     - ``prx_channel_polarity_tb +test=polarity_change``, at a constant rate and with
       ``+spread`` under SSC
   * - V2
     - With both shifts at 31 the detector's output rounds to -1 in every cycle of mixed
       taps, so the freeze drifts one way, and no time limit was given.
     - medium
     - The specification gives the drift (one LSB of ``P`` and ``freq`` a cycle) and what
       the freeze costs under spread input.
     - as V1
   * - V3
     - With the LMS on, a tap can move up to 9 steps between its read and its write (18 lanes
       at step 4 over about 130 cycles), and the written negation is then off.
     - medium
     - The procedure clears ``CTRL.adapt_en`` before the reads and sets it after the writes.
     - as V1
   * - V4
     - The specification took the main tap's sign in the same cycle as the broadcast values,
       while the RTL and the model take it from the accumulator register, one cycle later.
     - low
     - The specification now states the register's timing.
     - every channel bench run against the model
   * - V5
     - The relock was stated as 32 clean checked cycles, but the first clean cycle is still
       predicted from a wrong seed.
     - low
     - Stated as the 34th clean checked cycle.
     - as V1
   * - V6
     - -128 cannot be negated in 8 bits.
     - low
     - The procedure writes it as 127.
     - by reading (no run writes -128)
   * - V7
     - The reason given for an inverted pattern never locking (the complement of the stream)
       was wrong: an inverted line inverts the first bit of every symbol only.
     - low
     - Corrected. The conclusion holds, since the alternating pattern satisfies neither
       recurrence.
     - ``prx_channel_tb +test=constant_input`` and ``polarity_change``
   * - V8
     - No status bit tells an inverted line from another loss of lock, so software can run
       the procedure on an upright channel.
     - low
     - Not fixed, since the register map does not change in this revision. The procedure is
       its own inverse, and the specification says when to run it and how to undo it.
     - not covered



Review of the line polarity bit (release 1.2)
=============================================

Release 1.2 adds one register field to the partition after release 1.1's sign-off, made as an
ECO on release 1.1's routed partition. The first plan was a one-shot field that negated every
FFE tap in one write (``coef_negate``, write 1, reads 0). That plan and the requirements went
to a reviewer with no part in it, and the five findings below were taken in. The second one
changed the function: the checker now takes the line's polarity from a readable level,
``line_invert``, and the taps are left alone (*Eeklo-PRX specification*, Line polarity). E2
and E5 no longer apply to that plan, and stay listed because their runs guard the
replacement. Release 1.3 holds the change in its sources and lays both levels out again, so E3
and E4, which concern the ECO, were covered at release 1.2 (commit ``b9ab0af``) only.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The registers that the change touches can sit under a clock gate that opens only on a
       valid word or on a write. In a cycle without a word under down-spread SSC such a gate
       stays shut, so a change that enters only at D inputs is lost there. A new flop hung on
       the nearest clock leaf can also land under a BIST collar's or the idle log's gate, which
       stays shut in normal operation.
     - medium
     - The change points are found by comparing release 1.1's synthesized netlist with the
       patched copy's at every register input, clock-gate enable and port (the checker's lock
       gate enable is one of the 55 points). The new flop sits on the free clock's tree, as
       in the synthesized copy.
     - ``make channel-equiv`` and the sign-off ``equiv`` of the partition's netlist, which
       synthesizes the field with the rest since release 1.3;
       ``prx_channel_polarity_tb +test=invert_idle`` (written without a word and while
       disabled, then read back)
   * - E2
     - A one-shot write cut off by ``reg_rst_n`` alone after it entered the request trunk
       acts in the channel without an acknowledge. Software repeats it and the taps flip back,
       and a field that reads 0 cannot tell the two cases apart.
     - medium
     - The field is a level. A repeated write stores the same value and drops nothing, and
       software reads back what it set.
     - ``prx_top_strip_tb +test=invert_reset_sweep`` (``reg_rst_n`` alone in every cycle of a
       ``CTRL`` write, then a read and a repeated write)
   * - E3
     - Copying whole fan-in cones of the changed registers into the routed database rebuilds
       the decision and next-state logic and drops the buffer trees that placement repair
       built. The patch grows from a few dozen cells to hundreds on near-critical paths, and
       size goals taken from such a patch allow that growth.
     - medium
     - The patch is the difference of the two synthesized netlists, cut at nets that are
       equivalent to nets of the routed database, with loads moved onto the new nets where
       that mends a change point (57 cells against 144 for the cones cut alone). The size
       goals come from that difference plus a stated allowance.
     - release 1.2: the goals and the ``[frozen]`` table of the ECO's sign-off configuration;
       release 1.3 has no ECO stage
   * - E4
     - The ECO was to start from release 1.1's final database, which is filled, while CI stops
       the flow after detailed routing. CI then has no input for the ECO, and with every
       unchanged cell locked, fillers included, the first new cell finds no free site.
     - medium
     - The ECO starts from the detailed-routed database before fill and removes fillers where
       there are any. CI runs the ECO through detailed routing and its equivalence. Fill,
       extraction and views follow in ``make signoff``.
     - release 1.2: CI on every landing and the release run; release 1.3 has no ECO stage
   * - E5
     - With the first plan a tap at -128 negates to 127 and back to -127, so two negations do
       not cancel.
     - low
     - The taps are no longer negated. An inverted line with ``line_invert`` runs with its
       upright twin's taps.
     - ``prx_channel_polarity_tb +test=invert_bit``, whose twins compare taps directly


Other runs
==========

The other runs cover normal operation and the rest of the interface. ``prx_channel_tb``
runs ``workload`` (sustained traffic on PRBS31Q, which measures the symbol rate and gives the
activity for power), ``lock13`` (lock and counts on PRBS13Q) and ``errors`` (injected errors
against counts, events, history and log). ``prx_top_tb`` runs ``workload`` (all eight
channels), ``fifo_full`` (``ev_ready`` held low, buffers, drops and order) and
``regs_collide`` (every case of requests that meet in *Eeklo-PRX ports and registers*).
