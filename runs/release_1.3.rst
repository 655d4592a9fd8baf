Release 1.3
===========

Release 1.3 mends the partition's timing loop. In release 1.2 a channel enabled away from the
nominal rate did not lock, because the loop filter integrated the detector's bias on wrong
decisions into a frequency of the wrong sign, and clean lines at levels other than 8 LSB counted
errored symbols under the specified SSC, because the detector tap followed tap 2's walk along
the postcursor that it shares with ``h1`` (*Eeklo-PRX specification*, Mueller-Muller detector,
Loop filter and phase accumulator with its Acquisition subsection, Seeding and lock; record
*loop_acquisition*). Release 1.2's ``line_invert`` ECO is held in the sources, and both levels
are laid out again from them (*Eeklo-PRX specification*, Releases and layouts). The partition's
outline, pins and power grid are unchanged.

What changed:

- Loop filter: the frequency holds, then sweeps the specified range, while the decisions are
  wrong, and integrates only on clean decisions; the checker may lock only after a settling run
  of clean checked cycles; the proportional gain is raised until the loop has tracked for 2,048
  cycles, and the integral with it after lock; ``freq`` is clamped to the specified range with
  room, and runs to a rail of its full range while the detector tap is clamped.
- Checker: it reports clean, errored and polarity-mismatched cycles to the loop, and takes the
  loop's lock gate.
- LMS block: the detector target holds through a disable once the loop has first closed, and the
  detector tap follows half of tap 2 at ``SLICER`` 32 and above and a quarter below.
- Event FIFO: ``ev_ready`` only selects between two fills.
- Synthesis of the partition at high effort (``tools/README.rst``).
- Benches: the timing-loop bench ``tests/prx_channel_loop_tb.sv`` (12 sign-off runs) and the
  strip bench's ``levels_ssc`` run; the polarity and strip self-tests run again in CI and the
  release run, the polarity one against this tree's form of release 1.0's detector rule.
- The top's sign-off configuration runs the locked top bench with its register run's ``CTRL``
  read mask at 0x4E (``make top-bench``, ``tests/bench_changes/prx_top_tb_ctrl_mask.patch``), the
  one line of a locked bench that the project changes, as release 1.2 did; ``tb/`` is as locked.

Release 1.3 is commit ``2cf4d61``. ``make signoff RECORD=--record`` on a clean clone of
``1f3d708`` passed on both levels, with all 25 of the project's own steps passing (record
*prx_signoff_10*). ``2cf4d61`` adds to ``1f3d708`` the recorded figures, the integration notes'
results, the removal of release 1.2's unused ECO files and document changes. On that run's
build the release bars were then run at ``2cf4d61``, the partition at seven jobs and the top at
eight side by side, with the locked limits compared against the specification's copy and every
figure against ``runs/signoff.csv``. Excerpts of their output:

.. code-block:: text

   signoff run signoff/prx_channel.toml --release -j 7         (2026-12-26, 07:18 to 07:30)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/prx_top.toml --release -j 8             (2026-12-26, 07:18 to 07:44)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (*prx_signoff_9*)
     - Release 1.3 (*prx_signoff_10*)
   * - Partition setup at SS, hold at FF
     - +12.0 ps, +10.5 ps
     - +14.0 ps, +9.7 ps
   * - Top setup at SS, hold at FF
     - +16.2 ps, +10.2 ps
     - +6.5 ps, +6.4 ps
   * - Flat setup at SS, hold at FF
     - +11.5 ps, +7.2 ps
     - +13.6 ps, +6.4 ps
   * - Partition utilization (floorplan estimate)
     - 66.9%
     - 66.7%
   * - Power, partition and top
     - 56.32 mW, 489.6 mW
     - 56.35 mW, 489.5 mW
   * - IR at 1.25 times peak power
     - 0.759%, 1.453%, 2.212%
     - 0.575%, 1.452%, 2.027%
   * - Acquisition off the nominal rate (study, seeds 1 to 4)
     - 0 of 64 runs
     - 64 of 64
   * - One SSC period at 6 to 9 LSB a level (study, seeds 1 to 4)
     - 29 of 48
     - 48 of 48
   * - Relock after the line is held at one level (study, seeds 1 to 4)
     - 0 of 16
     - 13 of 16 (every run relocks; 3 count errored symbols after it)

Weak points
-----------

- After a line held at one level for 200 or 300 cycles under SSC, 9 of 32 study runs count 1 to
  6 errored symbols right after the relock (record *loop_acquisition*).
- The first bring-up sets the lock point with the loop open, which needs a source near the
  nominal rate with the spread off.
- A marked drop in the checker's run delays a relock after a ``line_invert`` write beyond 46
  cycles (51 and 53 on seeds 7 and 8 of the polarity bench's ``negated_taps``).
- Surviving mutants: partition 1, 96 and 106, top 27 and 107 (record *prx_signoff_10*); no
  better test was written for them in this release. The sign-off score counts the design's own
  bench alone.
- The top's setup margin fell from +16.2 to +6.5 ps with the new layouts.
- The integration notes' sections that name release 1.1's run keep that run's figures.
