Mutant analysis
===============

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
runs the testbench on each in the RTL as Yosys reads it. The bars are 26 of 30 and 14 of 20.

Release 1.2
-----------

In the release run of release 1.2 (record *prx_signoff_9*) the ECO configurations drew their
mutants from the patched RTL, with the polarity bench's twelve runs and the strip bench's
twelve beside the locked benches.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``prx_channel_eco``
     - 29 of 30
     - 19 of 20
     - 1 and 94, release 1.0's (below)
   * - ``prx_top_eco``
     - 29 of 30
     - 18 of 20
     - 26, 104 and 110, release 1.1's (below)

The partition's first draw on the patched RTL (record *prx_channel_eco_1*, and the CI
rehearsal of ``1794b76``) left one more survivor, mutant 13: ``received[28]`` stuck at 0 in the
checker's all-zero reduction, so that a cycle whose only 1 bit is ``rx[28]`` counts as
all-zero. No run sent such a cycle. The polarity bench's ``near_zero`` run walks a lone 1 bit
over all 36 bits of a locked line, upright and with ``line_invert`` on an inverted one, and
checks that lock holds and the symbols are counted. It fails on a copy with that mutant
(``near_zero: upright channel lost lock on a word whose only 1 bit is rx[28]``), and the release
run's draw catches mutant 13.

Release 1.1
-----------

In the release run of release 1.1 (record *prx_signoff_8*) the whole sign-off run judged both
levels' mutants with every bench run passing, so no copy of the configuration without failing
runs was needed any more.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``prx_channel``
     - 29 of 30
     - 19 of 20
     - 1 and 94, release 1.0's (below)
   * - ``prx_top``
     - 29 of 30
     - 18 of 20
     - 26, 104 and 110

The partition's draw takes the polarity bench's four runs too (``ssc_inverted`` on PRBS31Q and
PRBS13Q, ``polarity_change`` at a constant rate and under SSC). Its survivors are release 1.0's
mutants 1 and 94, answered by the proofs further down.

The top's survivors:

* 26, bit 27 of ``EV_DROPS`` stuck at 0. The counter counts words dropped at a full FIFO and
  needs 2^27 drops before bit 27 rises, far beyond any run's length.
* 110, bit 26 of channel 2's ``EMPTY`` counter stuck at 0. It counts one per empty cycle and
  clears only by reset or ``count_clear``, so bit 26 first rises after 67,108,864 empty cycles,
  over two hours of simulation at the bench's speed.
* 104, the reset term of the event block's data gate in channel 0 stuck at 0. The registers
  behind that gate have no reset, and each is read only in the cycle after a ``frame_valid``
  cycle, which opened the gate itself. No port can show the term, which stays because every gate
  shares the wrapper whose rule is that reset opens it (*Eeklo-PRX specification*, Clocks).
  This rests on reading the RTL, since the check did not prove the mutant equivalent.

Top
---

The top's check was run twice with ``signoff run signoff/prx_top.toml --only mutants -j 4``, each
into a folder of its own. The first run took the RTL of commit ``07d8347`` with the bench as
committed and ran for 1,090 s. The second took the RTL with the skip prediction (``7b53384``,
unchanged up to ``f27326d``) with the extended bench and ran for 738 s. Both drew the same 50
mutants under the same numbers, and both proved mutant 95 (a log clear forced into the enable of
the log's control clock gate) equivalent and replaced it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First run
     - Second run
   * - all
     - 26 of 30
     - 27 of 30
     - 30 of 30
   * - control
     - 14 of 20
     - 15 of 20
     - 18 of 20

The second run printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 738 s
           note: survivor 102 (control): rtl/prx_event.sv:112: u_channel_0.u_event.u_data_gate.reset stuck at 0 in 'reset || frame_restart', in the logic of u_channel_0.u_event.count
           note: survivor 107 (control): rtl/prx_cfg_regs.sv:186: u_channel_2.u_cfg.empty_counter[26] stuck at 0 (Yosys's $dff, pin Q, bit 26 of 32)
   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

With the extended bench the sign-off bench check passes 15 of 15 items, and the eleven runs take
18.2 s of CPU together in Verilator. No run was added.

Survivors and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The first run left eight survivors. Each was first run by hand on that run's mutated netlist
through ``+signoff_mutant`` with the new checks, and the second run then found the six below
caught, with the failures quoted.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run saw it
     - Test now
   * - 4
     - Booth digit 3 of the main tap, channel 7, lane 0, negation of bit 2 stuck at 0
     - The main tap was 64 in every run, and its top digit is never negative.
     - ``workload``: the odd channels take an inverted line and start from FFE taps of the
       opposite sign, the main tap at -64. Caught: ``channel 7 adc_phase: model 26, design 25``.
   * - 10
     - Update of channel 6's main tap never enabled
     - No run adapted the main tap.
     - ``workload``: the LMS mask takes the main tap as well (``LMS`` ``0x8601``), and every
       channel's main tap must leave its start value. Caught: ``channel 6 adc_phase: model 26,
       design 25``.
   * - 27
     - ``pre_slip`` flag of channel 6 held at 0 at stage 3
     - No top run had a marked drop.
     - ``relock``: one marked drop in every channel, and ``SLIPS`` must count it. Caught:
       ``read 7034: model 00000025, design 00000013`` (``UNCHECKED``, 37 against 19).
   * - 93
     - Queued second event of channel 7 loaded in the wrong cycles
     - The pairs that ``relock`` counted were two events less than 18 grid samples apart. Only
       channels 0 and 1 raised them in one cycle, the case the queue serves.
     - ``relock``: errors at every other codeword end, four times, and each channel must raise
       two events in one cycle, counted on the model (two or three per channel). Caught: channel
       7, codeword 6, stamp 57871 where the model has 57876.
   * - 99
     - Error log of channel 4 never armed
     - ``relock`` set ``LOG_POST`` to 255, and no run gave the log enough entries after an
       event to freeze it.
     - ``relock``: ``LOG_POST`` of 2 to 5, and every log must be frozen after the codeword ends.
       Caught: ``read 5001: model 00000203, design 00000601``.
   * - 100
     - History engine of channel 5 stuck in ``READ`` after a read delays its start
     - Only channel 2 had history reads near codeword ends, and none in the cycle of the start.
     - ``regs_collide``: history reads placed on codeword ends in every channel. Caught:
       ``channel 5 history reads on codeword ends include the update from offset 7``.
   * - 102
     - Count of channel 0's open codeword not cleared by reset
     - It cannot be seen at any port (proof below).
     - None
   * - 107
     - Bit 26 of channel 2's ``EMPTY`` counter stuck at 0
     - It needs 2^26 empty cycles.
     - None

The marked drop uses clean lines whose symbols sit on the grid samples, so that ``P`` and the
command start at the wrap. With the streams held, ``P`` steps 0.03 UI back, the command turns from
0 to 62, and the first word after the hold follows a dropped sample. ``P`` then steps back, which
leaves one cycle empty. The writes land before the words resume, because the model takes writes
on other cycles than the design and the trim would otherwise move differently.

For the history reads, ``regs_collide`` now runs all eight channels. While channel 2 runs its
log traffic, the others count four errors in every codeword. After a reset the codewords count
from 0 again with two errors in each, so every read tells whether it came before or after the
update, by the model's two bytes. Each channel's words are held 24 cycles before a codeword end.
The bench then chooses when to raise a history read of that codeword's bank and when to let the
words go on, so that the read reaches the history at offsets of -6 to +6 cycles from the update's
start, one read per codeword end. This takes the reg_clk edge that catches the request, from the
bench's own clock periods (every reg_clk edge is checked against that arithmetic), and a fixed
latency of 9 cycles from the crossing into ``clk`` to the read at the history. That latency was
found once by watching the history's read request in a simulation of the RTL, which showed the
first try (12) three cycles long. In every channel the reads include the update from offset +3 on.
This fits the RTL, where the update reads at offset 0, captures at +1 and writes at +2, and a read
in the cycle of the write has the bank first. The run fails unless the reads turn from before to
after exactly once, at an offset from -3 to +6, so that the meeting three offsets before the turn
lies inside the sweep. The last codeword of each channel is then read against the model.

``relock`` needed one more change. With the longer run, a codeword end of channel 7 fell between
the cycles in which the model and the design took a pattern change, and the two counted
codewords one apart from then on. The streams are now held over each pattern change.

Each new check was seen to fail once on a bad input: the main-tap check with the mask of before
on plain lines, the check for two events in one cycle with three ends in a row (six channels),
the log check with ``LOG_POST`` 8 and 9 (channels 6 and 7), the count of marked words with the
symbols half a grid sample off the wrap (no drop), the clock arithmetic with the reg_clk period
rounded up, and the sweep's check on mutant 100.

.. list-table:: Length of the changed runs, in cycles
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``
     - 10,348
     - 10,513
   * - ``regs_collide``
     - 6,867
     - 17,109
   * - ``relock``
     - 18,407
     - 21,528

Mutant 102 cannot be seen at any port. This comes from reading the RTL, since the check's proof
was still undecided after a minute. The count is used only through ``final_current``, and every
use waits for ``frame_valid``: the stage 9 data, ``history_count``, the crossing flags and the
count's own update. The event, RS counter and checker take their resets from registers loaded
from ``rst_n`` in the same cycle. After a reset the checker is unlocked, and it locks only after
32 clean checked cycles. Every checked cycle while unlocked gives ``check_valid`` high with
``check_locked`` low, so ``frame_restart`` clears the count a cycle later, and the first cycle
with ``frame_valid`` comes some 30 cycles after that at the soonest. A reset therefore never leaves a count
that a framed cycle reads.

Mutant 107 stays a survivor. ``EMPTY`` counts one per empty cycle, has no preset, and clears only
by reset or ``count_clear``, so bit 26 first rises after 67,108,864 empty cycles, over two hours
of simulation at the bench's speed.

What is still open at the top: the sweep's latency of 9 cycles comes from the RTL as it is, and
a change to the register path moves it (the sweep's check then fails rather than passing
silently). Count clears are still written while the words flow in ``workload`` and ``relock``,
where a codeword end between the model's and the design's write would part their codeword
numbers. In a trial with the main tap held, the inverted lines of ``workload`` lost events in
channels 1, 3 and 7, so an inverted line is decided alike only with the main tap adapting. The
gate-level runs and the coverage check were not run with the extended bench.

Earlier runs
~~~~~~~~~~~~

Before commit ``1467203`` the top's check stopped at its baseline, because Verilator read the
synthesized form of the history's variable byte select with its offset dropped. With the merge
written by constant selects, the check passed at 27 of 30 and 15 of 20, and the survivors then
were those of the first run above.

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
