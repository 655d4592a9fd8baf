Timing loop: clean lines after a relock, and the walk of tap 2 with seven taps
==============================================================================

Release 1.3 acquired as it should, but two cases still counted errored symbols on clean lines
under the specified SSC. Release 1.4 mends both in the RTL (*Eeklo-PRX specification*, LMS
adaptation, Mueller-Muller detector, Acquisition, and Seeding and lock).

The figures come from the timing-loop bench ``tests/prx_channel_loop_tb.sv``, run over seeds by
``make loop-sweep`` (``scripts/loop_sweep.py``, sets ``post30``, ``pause`` and ``reenable``), and
from the study of record *loop_acquisition* (``make loop-study``), all on the RTL. The release
1.3 figures are the same commands on a copy of the tree taken back to release 1.3's sources by
``tests/cases/release_1_3_loop.patch`` (``make loop-release-patch`` writes it).

Causes
------

*A line fault on the SSC slope.* A line held for 200 or 300 cycles at the sample value 24 drops
the checker's lock within about 70 cycles. The hold after a loss of lock lasts 1,024 cycles and
arms the lock gate only at 256, so when the line came back the checker locked from its first 32
clean cycles. By then the LMS had moved ``h1`` and tap 2 on the constant line (on the reference
line from 4 and -5 to 0 and 0), and they took about 130 more cycles to come back, during which
one or two symbols were errored. The held level also looked like a polarity mismatch: the word
``0x5_5555_5555`` that level +3 gives satisfies the seeded mismatch difference, so the loop
tracked the constant line as an inverted one, with its clean run counting.

*The walk with seven taps.* With the main tap held, a gain error reaches tap 2 through the
line's precursor in its operand, so tap 2 and ``h1`` walk along their shared postcursor. On the
line of review case 2 (cursors 0.04, 1, 0.3 and 0.05 at 7 LSB a level, ``SLICER`` 28) with
7 taps, tap 2 went from -3 to +25 and ``h1`` from 7 to 17 over one SSC period, while the
detector tap followed a quarter of tap 2 (from 6 to 13). The lock point moved 0.12 UI late
with it, and with the spread of the lanes across a word a symbol near -4,500 ppm failed.

Mend
----

- A loss of lock that the checker decides itself (an errored block or an all-zero cycle) arms
  the lock gate at once, unless software has frozen the loop. The checker then locks only after
  64 clean outcomes. Pattern and polarity writes, whose loss of lock comes on request, relock as
  before.
- A received word of ``0x5_5555_5555`` is errored, never a polarity mismatch.
- With four or more taps, once the checker has locked, with the main tap held and ``SLICER``
  below 32, tap 2 adapts on the sign of the previous decision (with the main tap's sign) in place
  of its operand's. The decision carries no share of the next symbol, so the gain error no longer
  drives the walk: on the line above tap 2 stayed between -8 and -7 and ``h1`` between 5 and 7.

Other forms that were run
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Result
   * - Detector share of tap 2 at its effect, ``L / 64`` a step (7/16 at ``SLICER`` 28)
     - the line of 0.3 at 7 taps failed 70 of 96 runs, hundreds of errored symbols each: the lock
       point moved early with the walk, which ran from the nominal rate on
   * - Share of three eighths below 32
     - the line of 0.3 passed at 3 and 7 taps (96 and 96), but the reference line at 6 and 6.5 LSB
       failed 38 of 216 runs
   * - Tap 2 on the decision at every level and before lock
     - the line of 0.3 passed, but the locked channel bench's ``ssc_down`` counted 3 errored
       symbols and ``reset_mid`` read ``FREQ`` short of its rail; the polarity bench's
       ``invert_bit +spread`` twins were 0.081 UI apart (bound 0.07) and ``polarity_change
       +spread`` relocked 657 cycles after the procedure (bound 200)
   * - The same with the main tap held and ``SLICER`` below 32
     - every locked, polarity and loop bench run passed; the study's ``enable-ssc-lsb7_s5`` at
       7 taps locked after 5,684 cycles and counted 1 errored symbol
   * - The same on checked decisions only, at 3 taps as well
     - the line of 0.3 at 3 taps failed 14 of 96 runs (release 1.3: 2): with no walk, tap 2 and
       ``h1`` kept the split of the bring-up and the lock point sat 0.045 UI earlier
   * - Arming the gate with the long settling run (250) and raised gains
     - the pause runs passed as with 64; not kept, since 64 was enough

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Runs
     - Release 1.3
     - Release 1.4
   * - Line of 0.3 at 7 LSB, 7 taps, one SSC period, seeds 1 to 8, latencies 2 to 7, both
       patterns (``post30``)
     - 90 of 96
     - 96 of 96
   * - The same at 3 taps
     - 94 of 96
     - 94 of 96
   * - Pause of 200 and 300 cycles at the value 24, 3 and 7 taps, seeds 1 to 16 (``pause``)
     - 33 of 64
     - 64 of 64
   * - Reference line at 6, 6.5 and 7 LSB, 3 and 7 taps, seeds 1 to 6, latencies 2, 4, 6, both
       patterns
     - 216 of 216
     - 216 of 216
   * - Re-enable under the SSC at 7 LSB, 3 and 7 taps, seeds 1 to 16 (``reenable``)
     - 31 of 32
     - 31 of 32
   * - Study, seeds 1 to 8 (record *loop_acquisition*)
     - 279 of 288
     - 288 of 288

The timing-loop bench's new runs (``LOOP_FAULT_RUNS``, ``LOOP_FAULT_TAPS7_RUNS`` in
``flow/loop.mk``) are the pause at 200 and 300 cycles at 3 taps (seeds 5 and 6) and 7 taps
(seeds 2 and 4), the line of 0.3 at 7 taps on seeds 1 and 4 at every latency and pattern, and
the two 3-tap runs of that line that fail on both releases. ``make channel-loop-sim-test`` runs
them on release 1.3's sources, where each must fail. Release 1.3 passes 20 of the 24 7-tap runs
of the line and the two 7-tap pauses of 200 cycles, which stand listed there.

Not mended
----------

- **The line of 0.3 at 3 taps.** Two runs count one errored symbol each near the bottom of the
  SSC (seed 1 at latency 7 with PRBS13Q, seed 2 at latency 5 with PRBS31Q), on release 1.3 as
  well. On this line the lock point sits about 0.1 UI early at the nominal rate and 0.14 UI on
  the falling slope, and the lanes of a word add 0.04. The detector's target is ``h1`` at the
  closing, which leaves out the line's precursor. Both runs stand in ``signoff/pending``.
- **A re-enable at 7 LSB.** ``reenable_ssc +lsb=7`` at 3 taps, seed 11, finds no lock within
  13,000 cycles on both releases: the search passes the rate while the decisions stay wrong.
- **Relock time.** Over the 64 pause runs the channel now relocks a median of 600 cycles after
  the line's return (449 to 7,891), against 243 (159 to 5,845) in release 1.3, because the gate
  waits for 64 clean outcomes after the taps come back. Every relock is within the bench's bound
  of 13,000 cycles.
