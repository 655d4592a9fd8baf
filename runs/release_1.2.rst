Release 1.2
===========

Release 1.2 adds one register field to the partition, ``CTRL[6]`` ``line_invert``. While it is
set, the pattern checker takes the first Gray-decoded bit of every decision inverted, so an
inverted line (a probe whose differential pair is swapped) runs with an upright line's taps, and
a polarity change while the channel runs is brought back by one ``CTRL`` write with the LMS and
the timing loop running (*Eeklo-PRX specification*, Line polarity). The change is an ECO on
release 1.1's routed partition (*Eeklo-PRX specification*, Release 1.2 as an ECO). Release 1.1's
RTL, model, benches, scripts, constraints and sign-off configurations are unchanged, and make
still builds release 1.1's final netlists bit for bit. The top's database is release 1.1's.

Release 1.2 is commit ``b9ab0af``. ``make signoff RECORD=--record`` on a clean clone of
``d1ee3b8`` built release 1.1, applied the ECO and passed on the ECO configurations of both
levels, with all 24 of the project's own steps passing (record *prx_signoff_9*). ``b9ab0af``
adds only the recorded figures and a section of the integration notes. On that run's build the
release bars were then run at ``b9ab0af``, first on the partition and then on the top, seven
jobs each, with the locked limits compared against the specification's copy and every figure
against ``runs/signoff.csv``. Excerpts of their output:

.. code-block:: text

   signoff run signoff/prx_channel_eco.toml --release -j 7     (2026-12-25, 17:18 to 17:27)
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/prx_top_eco.toml --release -j 7         (2026-12-25, 17:27 to 17:54)
   PASS  lock         2 of 2 items passed
   PASS  frozen       26 of 26 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (*prx_signoff_8*)
     - Release 1.2 (*prx_signoff_9*)
   * - Partition cells added, removed, moved
     - not applicable
     - 59 (57 of the patch, 2 of repair), 17, 0
   * - Partition nets rerouted
     - not applicable
     - 192 (sign-off count; 175 by the flow's count)
   * - Top cells added, removed, moved, nets rerouted
     - not applicable
     - 0, 0, 0, 0
   * - Partition setup at SS, hold at FF
     - +11.3 ps, +10.2 ps
     - +12.0 ps, +10.5 ps
   * - Top setup at SS, hold at FF
     - +15.9 ps, +10.2 ps
     - +16.2 ps, +10.2 ps
   * - Flat setup at SS, hold at FF
     - +10.8 ps, +7.3 ps
     - +11.5 ps, +7.2 ps
   * - Power, partition and top
     - 56.27 mW, 489.6 mW
     - 56.32 mW, 489.6 mW
   * - IR at 1.25 times peak power, partition, top, sum
     - 0.759%, 1.453%, 2.212%
     - 0.759%, 1.453%, 2.212%
   * - SLVT share, partition and top
     - 21.61%, 6.61%
     - 21.60%, 6.61%

The ECO's size goals were at most 77 cells added, 17 removed, none moved and 260 nets rerouted
at the partition, and nothing at the top. Both levels' ``[frozen]`` tables passed: the
partition kept its ports, pins, pin order, outline, placement and clock tree but for the 17
cells removed and the new flop, and the top kept its netlist, placement, clock tree, pins,
outline and every wire and via on M1 to M9.

A polarity change under SSC
---------------------------

The polarity bench runs the same line and the same two polarity changes under the specified
down-spread SSC once with release 1.1's procedure (``polarity_change +spread``) and once with one
write of ``line_invert`` (``invert_change +spread``), each beside an unchanged twin. The figures
are those of the ECO's final netlist in *prx_signoff_9*:

.. list-table::
   :header-rows: 1

   * - Figure, change 1 and change 2
     - Release 1.1's procedure
     - One write of ``line_invert``
   * - Errored symbols from the change to software's first write
     - 288, 169
     - 288, 173
   * - Writes
     - reads and writes from cycle 10,542 to 10,922, and 20,352 to 20,732
     - one, in cycles 10,542 and 19,945
   * - Relocked after the first write
     - 377, 377 cycles
     - 35, 35 cycles
   * - Twin bounds held from, after the first write
     - 432, 482 cycles
     - 36, 36 cycles
   * - Errored symbols after the relock, besides those injected
     - 3, 0 (within 2,000 cycles of the restore)
     - 0, 0 (within 2,012 cycles of the write)

The specification gives the new bit a relock within 46 cycles and the twin bounds from 100
cycles after the write, at a constant rate and under SSC, and release 1.1's procedure the
bounds from 2,000 cycles after the restore of ``LOOP``.

Benches and the locked testbench
--------------------------------

The patch changes one line of a locked bench, as the register map requires: the top testbench's
register run reads ``CTRL`` through the mask ``0x0000004E`` instead of ``0x0000000E``, since bit 6
is now written and read back. The locked benches run unchanged otherwise and pass on the
patched RTL and on the ECO's final netlists. The polarity bench gains eight runs
(``invert_bit`` on PRBS31Q and PRBS13Q at a constant rate and under SSC, ``invert_change +spread``,
``invert_idle``, ``negated_taps`` and ``near_zero``) and the strip bench one
(``invert_reset_sweep``). Each fails on release 1.1's RTL (``make eco-bench-test``).

What stays weak
---------------

- The ECO's patch is found by random simulation (65,536 patterns, two fresh seeds), and only
  the equivalence check proves it. One earlier patch, at 16,384 patterns, got a rare read-back
  decode wrong and passed its own check (record *prx_channel_eco_1*).
- No status bit tells an inverted line from another loss of lock, so software flips the field
  on a channel that stays unlocked while ``PHASE`` and ``FREQ`` hold, and flips it back if the
  channel does not relock.
- The ``invert_reset_sweep`` run reads ``STATUS`` about 50 cycles after the repeated write, so a
  design that dropped lock on every ``CTRL`` write would pass it. The ``invert_bit`` and
  ``polarity_change +spread`` runs catch that case.
- ``near_zero`` finds release 1.1's all-zero rule through its inverted half only, and checks no
  counts during its burst of all-zero words, only when lock is lost.
- Release 1.1's weak points stand, and release 1.0's erratum is in release 1.1's note.
