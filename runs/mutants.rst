Mutant analysis
===============

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
runs the testbench on each in the RTL as Yosys reads it. The bars are 26 of 30 and 14 of 20.

Baseline failure at the top
---------------------------

``signoff run signoff/prx_top.toml --only mutants -j 6`` stops before it draws a mutant:

.. code-block:: text

   with no mutant on, run test=bist of prx_top_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL cycle 2096: read 5400: model 00090e08, design 00000008 (known bits 00ffffff)

``test=regs_collide`` fails the same way (``read 3400: model 49484a00, design 00000000``).
Both pass on the RTL as written. Only the count of the codeword in byte 0 of a history word
survives, because the count of every other slot is merged as zero. The history unit merges a
count into its byte with ``mem_wdata[8 * slot +: 8] = count``. Yosys writes this as a shift,
``count[$signed(-8 * slot) +: 64]`` on the 8-bit count, and Verilator 5.046 reads that select
as if the offset were 0 (``SELRANGE: Extracting 64 bits from only 8 bit number`` at each of the
eight copies). A four-line copy of the expression gives the count at byte 0 for every slot in
Verilator and at byte ``slot`` in Icarus, as the standard asks. The clock gates and the SRAM
models are not involved: with the merge written as a loop of constant selects, every baseline
run passes on the Yosys form.

The cause is in the sign-off command's path, not in the design, so the RTL is unchanged and
the check stands in the pending list with a ``tool:`` reason. The bench on the RTL as written
(14 of 14) stands in for it.

Top results
-----------

To find the survivors, the check was run on a copy of the repository in which only the byte
merge was written as a constant-select loop. These figures come from that copy, not from the
committed RTL. The first run gave the survivors below. The bench was then extended and each
survivor rerun on a bench built from the same Yosys form, with every run of the bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First run
     - After the new checks
   * - all
     - 26 of 30
     - 23 of 30 (1 more proved equivalent)
     - 27 of 30
   * - control
     - 14 of 20
     - 10 of 20
     - 15 of 20

The 33 mutants that the first run caught are still caught. The new bench passes 14 of 14 on
the RTL, and its ten runs take 10.0 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 7
     - stage 3 adder tree of channel 7, lane 1, a sum bit inverted
     - caught by the adapted taps read after the workload
   * - 18
     - partial-product row of channel 7, lane 6, a constant bit inverted
     - caught by the adapted taps read after the workload
   * - 24
     - DFE prefix of channel 2, lane 16 operand sign stuck at 1
     - caught by the adapted taps read after the workload
   * - 23
     - history bank of channel 5 taken without a start
     - caught by the history reads of every channel in ``bist``
   * - 95
     - history write of channel 7 never unblocked
     - caught by the history reads of every channel in ``bist``
   * - 109
     - history count valid of channel 5 stuck at 0
     - caught by the history reads of every channel in ``bist``
   * - 97
     - log of channel 4 never armed
     - caught by the two-entry post-trigger log in ``stamps``
   * - 101
     - LOG_POST of channel 4 written when no write is on
     - caught by the second readback pass in ``registers``
   * - 108
     - CTRL's cdr_en of channel 1 written by every write
     - caught by a THRESH write that complements CTRL's bits
   * - 4
     - Booth digit 3 of tap 1, channel 7, negation stuck at 0
     - survives: tap 1 holds 64 in every run, whose digit 3 is never negative
   * - 10
     - LMS sign count of tap 1, channel 5, bit 4 stuck at 1
     - survives: no run adapts tap 1
   * - 28
     - EV_DROPS bit 16 stuck at 0
     - survives: needs 65,536 drops
   * - 93
     - queued event word of channel 7 taken on the wrong condition
     - survives: needs both a current and a next event in one cycle
   * - 98
     - history read of channel 5 in IDLE instead of READ
     - survives: needs a register read that meets a codeword end in that channel
   * - 99, 102
     - lock run and unlock of channel 6's checker
     - survive: no run unlocks a channel by errors or by a pattern change while locked
   * - 100
     - event count of channel 0 not cleared by reset
     - survives: a frame restart clears it before any later use

The reasons given for the survivors come from reading the RTL and were not confirmed by a run.
The tests still wanted are a run with an inverted line and a negative main tap, adaptation of
tap 1, a history read collision in more channels than channel 2, and a lock loss and relock.

Partition
---------

The partition's checks draw only when every bench run passes, and ``ssc_down`` still failed when
this work began. So both checks were run on a copy of the repository in which ``+test=ssc_down``
alone was taken out of the bench's plusargs in the design file, with
``signoff run signoff/prx_channel.toml --only mutants -j 4`` and ``--only coverage -j 4``. The
first pair ran at commit ``07d8347`` with the bench as committed. The bench was then extended, and
the pair was run again at that commit and, once the skip prediction had landed, at ``d0c6fe1``,
with both the committed and the extended bench. At ``d0c6fe1`` the extended bench passes
``ssc_down`` as well (with ``LOOP`` at ``0x0001``), so the pair was run a last time on a copy with
all twelve runs in.

.. list-table::
   :header-rows: 1

   * - Commit
     - Bench
     - Runs
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines (bar 90%)
     - Branches (bar 90%)
   * - ``07d8347``
     - committed
     - without ``ssc_down``
     - 26 of 30
     - 17 of 20
     - 789 of 800
     - 300 of 311
   * - ``07d8347``
     - extended
     - without ``ssc_down``
     - 29 of 30
     - 18 of 20
     - 800 of 800
     - 308 of 311
   * - ``d0c6fe1``
     - committed
     - without ``ssc_down``
     - 26 of 30
     - 15 of 20
     - 806 of 825
     - 315 of 330
   * - ``d0c6fe1``
     - extended
     - without ``ssc_down``
     - 29 of 30
     - 19 of 20
     - 825 of 825
     - 327 of 330
   * - ``d0c6fe1``
     - extended
     - all twelve
     - 29 of 30
     - 19 of 20
     - 825 of 825
     - 327 of 330

The check proved no mutant equivalent in any of these runs. The draw was the same with and
without ``ssc_down``, and it moved between the two commits because the command path gained the
skip prediction. The last run, with ``--only bench,mutants`` and then ``--only coverage``,
printed these lines and items:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 30 s
           fail pending/run/test=ssc_down: nothing fails under the pending row prx_channel:bench:run/test=ssc_down: remove the row
   FAIL  mutants      2 of 3 items passed, 162 s
           note: survivor 1 (all): rtl/prx_rs_counter.sv:58: bit 4 of a constant inverted in 'int'(shift) + i', ...
           note: survivor 94 (control): rtl/prx_prbs_checker.sv:166: u_checker.pending inverted in 'dec_valid | pending', ...
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lines     100 % (at least 90), 825 of 825 covered
   branches  99.091 % (at least 90), 327 of 330 covered; not rtl/prx_dfe_slicer.sv:71 (cond_else), ...

All twelve bench runs passed. Each check failed only on its pending row, because the rows for
``ssc_down`` and for the two checks still stand in ``signoff/pending``.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Numbers are those of the ``d0c6fe1`` draw, with the ``07d8347`` number in brackets where it
differs. The four survivors of the ``07d8347`` draw that new checks answer (10, 15, 17 and 96)
were first run by hand on that draw's mutated netlist through ``+signoff_mutant``, which gave the
failures quoted below, and the check's own runs at both commits then list them caught. The
skip prediction's mutants 96 and 102 pass ``ssc_down`` when it is run alone on their netlist,
and 91 fails it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 1
     - RS framing, the bit-28 term of group 4 compared at bit 12
     - equivalent, proof below
   * - 10
     - Booth digit 3 of the main tap, ``~middle`` of ``recode_two`` stuck at 0
     - caught in ``lock13``: ``adc_phase: model 36, design 37`` on the inverted line
   * - 15
     - BIST clock gate of ``u_hist_even`` not opened by reset
     - caught in ``bist``: ``mbist_fail during reset``
   * - 17
     - event ``done`` updated in cycles without ``frame_valid``
     - caught in ``errors``: ``events at threshold 1 ...: expected 4, seen 0``
   * - 91 (none)
     - skip predicted on every upward wrap (``slot == 17`` stuck at 1)
     - caught in ``reset_mid`` and in ``ssc_down``
   * - 94 (93)
     - ``pending`` inverted in the enable of the checker's lock gate
     - equivalent, proof below
   * - 96 (none)
     - ``hold_age`` counting while ``hold`` is low
     - caught in ``reset_mid``
   * - 98 (96)
     - error log takes the trigger cycle's entry with ``LOG_POST`` at 0
     - caught in ``errors``: ``log not frozen after an event with LOG_POST 0``
   * - 102 (none)
     - ``slot`` aligned on a gap while ``hold`` is high
     - caught in ``reset_mid``
   * - (107)
     - enable of the checker's lock gate stuck at 1 (not drawn at ``d0c6fe1``)
     - equivalent, proof below

The new checks sit in existing runs, since the bench already has the twelve runs that the
sign-off command allows:

* ``lock13`` ends on an inverted line, equalized with every FFE tap negated and the main tap at
  -64, so that the main tap's top Booth digit is -1. It must lock and count no error.
* ``errors`` times six history reads onto the write of a codeword's count, taking the codeword
  ends from the model, and requires that at least one meets it (three of six do). The history
  totals then check every delayed write. It ends with a threshold of 1, ``LOG_POST`` at 0 and an
  empty cycle after every word, and requires one event for each codeword with two errored
  symbols, and a log frozen at the first event.
* ``reset_mid`` clamps the detector tap at each end with the loop closed at ``LOOP`` 0, which
  drives ``FREQ`` into each of its limits before the second reset.
* ``bist`` sets every fail flag with reads that expect the inverted word, and resets without
  ``mbist_clear``.
* ``double_event`` ends with a single error in RS symbol 0 of a codeword, completed in the cycle
  that ends a clean one.

The bench's eleven runs take 2.1 s in Verilator in the sign-off bench check, and ``ssc_down``
1.1 s more. ``errors`` grew from 4,692 to 7,529 cycles and ``reset_mid`` from 1,863 to 5,086.

Mutant 1 cannot be seen at any port. Group 4 collects the bits whose position ``shift + i`` lies
in 40 to 49, and ``shift`` is ``offset`` plus 2 in a slip cycle. ``offset`` is reset to 0 and is
loaded only with 0 or with ``shift + 6``, less 10 when that sum is 10 or more, so it stays within
0 to 9, and ``shift`` within 0 to 11. The term of bit 28 then compares 28 to 39 with 40 and is
always 0. The mutant compares 12 to 23 instead, which is also always 0.

Mutants 94 (93) and 107 cannot be seen at any port either. The lock gate clocks the lock state
(``locked_q``, ``run_q``, ``block_q``, ``errored_q``, ``pending``, ``unlock_q``) and the last
outcome (``clean_q``, ``zero_q``, ``unchecked_q``). With ``pending`` and ``unlock_q`` low, the
catch-up logic passes the lock state through unchanged, so an extra load in a cycle without
``dec_valid`` or an unlock request writes back the same state and 0 into ``pending`` and
``unlock_q``. The outcome registers change then, but they are read only while ``pending`` is
high, and ``pending`` rises only in a cycle with ``dec_valid``, which loads them in both designs.
That covers mutant 107 and the cycles in which mutant 94 opens the gate with ``pending`` low.
Mutant 94 also keeps the gate shut in a cycle with ``pending`` high and no ``dec_valid`` or
request, where the design loads the caught-up state and clears ``pending``. The mutant holds
instead, so its catch-up logic keeps giving that same state as ``locked``, ``run``, ``block`` and
``errored``, while no checker output moves without ``dec_valid``. The next ``dec_valid`` or
unlock request opens the gate in both, and both then load the same state. These proofs come from
reading the RTL and were not checked by a formal tool.

Coverage left open
~~~~~~~~~~~~~~~~~~

Three branches are not reached, and no input within the interface can reach them.

.. list-table::
   :header-rows: 1

   * - Branch
     - Why it is not reached
   * - ``prx_dfe_slicer.sv:71``, saturation of ``s4_y``
     - With three FFE taps the sum of products lies within -48,768 to 49,152, so ``s4_y`` stays
       within -762 to 768 and bits 11 and 10 always agree. Four or more taps reach it.
   * - ``prx_history.sv:82``, ``IDLE`` with the engine's gate open and no start
     - It needs a codeword end at stage 8 while ``mbist_en`` was high in that cycle or the one
       before and is low in the next. BIST starts only with every channel disabled, which
       unlocks the checker, and holds ``mbist_en`` for a whole March.
   * - ``prx_history.sv:90``, ``READ`` blocked again
     - It needs history reads in two consecutive cycles, and the top sends a new request only
       after the last ``cfg_ack``.

What is still open
~~~~~~~~~~~~~~~~~~

The figures without ``ssc_down`` are from a copy of the repository, not from the committed
configuration. The last run includes ``ssc_down`` with ``LOOP`` at ``0x0001``, as the bench now
sets it. The netlist runs (gatesim) were not run with the extended bench. The ``errors`` run
takes the codeword ends from the model and assumes the framing of a clean line at 0 ppm with the
loop open, and it fails if no read meets a write. At ``07d8347`` with seed 1, ``FREQ`` reached
its limits in ``reset_mid`` after 1,200 to 1,400 of the 1,500 cycles allowed. Mutants 1 and 94
stay as survivors, answered by the proofs above. The pending rows for ``ssc_down`` and for both
checks can go once ``ssc_down`` passes at the committed state.

Lock loss, relock and two events in one cycle
--------------------------------------------

The bench run ``relock`` puts every channel on a clean PRBS31Q line with a threshold of 0. It
first finds each channel's codeword frame from the log entry of one error, then injects six
errors around three later codeword ends, so that the last symbol of one codeword and the first
of the next are errored in one cycle. The run checks that the eight channels sent at least eight
such pairs between them. An
error burst of one errored symbol per cycle for 600 cycles then unlocks every channel, and it
locks again after the burst. PRBS13Q is then selected on the PRBS31Q line while locked, and
selected back. Last, the streams stop while each checker counts towards lock, two pattern
changes are written, and the streams resume, so that the checker must count its 32 clean
cycles again. Status and counters of every channel are read against the model after each step.

Each survivor was applied by hand to a copy of the RTL, in the named channel alone, and the
``relock`` run was simulated on it with the simulator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result of ``relock``
   * - 93
     - queued event word of channel 7 taken when ``s9_current`` is low
     - caught: event word of channel 7, codeword 6, stamp 35119 where the model has 35116
   * - 100
     - unlock request of channel 6 leaves the lock run
     - caught: channel 6 locks early, and its event for codeword 67 comes two samples late
   * - 103
     - lock-run value of channel 6's block count stuck at 1
     - caught: channel 6 ``ERR_SYMBOLS`` reads 53 where the model has 54, and its log write pointer is one entry behind
   * - 99
     - history read of channel 5 in IDLE instead of READ
     - survives: no read meets a codeword end in channel 5
   * - 101
     - event count of channel 0 not cleared by reset
     - survives

Mutant 101 cannot be seen at the ports. This comes from reading the RTL, not from a run. After a
reset the checker is unlocked for at least 32 checked cycles, and each of them raises
``frame_restart``, which clears the count before the first framed cycle can use it.

``signoff run signoff/prx_top.toml --only bench,coverage,mutants -j 4`` was then run with the new
bench. It gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 143 s
   PASS  bench        15 of 15 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 953 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before ``relock``
     - With ``relock``
   * - all
     - 26 of 30
     - 27 of 30 (1 equivalent)
     - 27 of 30 (1 equivalent)
   * - control
     - 14 of 20
     - 15 of 20 (1 equivalent)
     - 18 of 20 (1 equivalent)

The check's own draw found 93, 100 and 103 caught by ``relock``, and 4, 10, 29, 99 and 101 still
surviving. The run's two checks that the case took place (at least eight pairs of events in one cycle,
and a checker part way to lock at the stop) were seen to fail on a copy of the bench with
the codeword ends moved by 100 symbols and the stop put after 40 clean cycles.
The eleven bench runs take 15.7 s together in Verilator on the shared machine, 2.2 s of it in
``relock``. Mutants 4, 10 and 29 were not worked on. They still need a negative main tap with an
inverted line, adaptation of tap 1, and 65,536 dropped events. Mutant 99 still needs a history
read timed onto a codeword end in every channel.

The pair check counts pairs over all channels, not in each one, so a channel that sends no pair
can pass while others send two. Its message asks for one or more per channel, which is more than
it checks.

The check itself, after the rewrite
-----------------------------------

With the history merge written by constant byte selects (commit ``1467203``), the sign-off
command's own mutant check ran on the top (``signoff run signoff/prx_top.toml --only mutants
-j 8``, 705 s) and passed: 27 of 30 caught over all modules (one more proved equivalent) and 15
of 20 in control logic (one more proved equivalent). The survivors are those listed above as
still needing a test. The channel's check was not run, because three of its runs fail on the
RTL.
