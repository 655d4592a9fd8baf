Release 1.5
===========

Release 1.5 mends three faults of release 1.4's timing loop (*Eeklo-PRX specification*, LMS
adaptation, Mueller-Muller detector and Acquisition; record *loop_closing*). At 3 taps, clean
lines whose symbol centres lay off the ADC's 1/64 UI command grid could close the loop a step of
the detector target too high, sit 0.06 to 0.12 UI early and count errored symbols under the
specified SSC. At 7 taps and ``SLICER`` 32 and above, tap 2 and ``h1`` walked along their shared
postcursor until the lock point left the eye. A pattern write that followed the checker's own
loss of lock relocked 101 cycles after its request, against the bound of 46. Both levels are
laid out again from the sources. The partition's outline, pins and power grid are unchanged.

What changed:

- Detector target: ``T`` has six fraction bits. While the checker is locked and the LMS adapts
  with the loop open, it steps by 1/64 against the sign of ``pd``, so that ``pd`` has the mean 0
  at the open loop's phase, and a first-order dither of the fraction gives ``g`` a mean between
  steps. With adaptation off ``T`` follows ``h1`` as written.
- LMS block: with four or more taps, tap 2 adapts on the previous decision once the checker is
  locked and the main tap is held, at every ``SLICER``. The partition has 3 taps, so this rule is
  not in its netlist.
- Loop filter: a ``CTRL`` write that changes ``prbs_sel`` or ``line_invert`` clears the lock
  gate in the cycle after it acts, whatever set it before.
- Benches: the timing-loop bench takes ``+line_phase`` (symbol centres anywhere against the
  ADC's grid), ``+line=post20`` and ``+adapt``, and gains the run ``pattern_change``. 18 runs at
  3 taps (on the RTL and the final netlist), 7 at 7 taps (on the RTL) and 4 ``pattern_change``
  runs were added, and ``make channel-loop-sim-test`` runs them on release 1.4's sources, where
  each must fail but the five that release 1.4 decides without error. ``scripts/loop_sweep.py``
  gains the sets ``phase``, ``post30_phase``, ``post20`` and ``pattern_change``.
- Release 1.0's detector rule for the polarity bench's self-test (``make
  channel-polarity-sim-test``) was remade against the new LMS block and model.

The two runs that release 1.4 listed in ``signoff/pending`` (the line of review case 2 at 3
taps) pass, and the list is empty. The re-enable under the SSC at 7 LSB a level on 3 taps that
found no lock within 13,000 cycles on seed 11 now locks, and all 32 such re-enables lock within
1,017 to 4,131 cycles (record *loop_closing*).

Release 1.5 is commit ``5caf655``. ``make signoff RECORD=--record`` on a clean clone of
``46413ae`` passed on both levels, with all 25 of the project's own steps passing and no listed
miss (record *prx_signoff_12*). ``5caf655`` adds to ``46413ae`` the recorded figures, the
layout pictures, the run records and the integration notes' results. On that run's build the
release bars were then run at ``5caf655``, with the locked limits compared against the
specification's copy and every figure against ``runs/signoff.csv``. The partition ran at seven
jobs and the top at eight, side by side. That first run of the top failed ``levels`` ("no run of
its own has judged this GDS"): the partition's run empties its folder when it starts, and the top's
run most likely read that folder before the partition's verdict was written. The top's run was started again once the partition's had
passed, on the same build, and passed. Excerpts of the output:

.. code-block:: text

   signoff run signoff/prx_channel.toml --release -j 7         (2026-12-26, 16:57 to 17:10)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/prx_top.toml --release -j 8             (2026-12-26, 16:57 to 17:32)
   FAIL  levels       0 of 1 items passed
           fail prx_channel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL prx_top (not signed off): 29 passed; failed: levels

   signoff run signoff/prx_top.toml --release -j 8             (2026-12-26, 17:32 to 18:02)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results on the RTL, from the sweeps and the study of record *loop_closing*:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Set
     - Release 1.4
     - Release 1.5
   * - Reference line at 8 to 9 LSB, 3 taps, off the grid
     - 26 of 288 fail
     - 288 of 288 pass
   * - Line of review case 2 at 3 taps, off the grid
     - 7 of 264 fail
     - 264 of 264 pass
   * - Line of 0.2 at 8 LSB, 7 taps
     - 47 of 48 fail
     - 48 of 48 pass
   * - Pattern write after the checker's own loss of lock
     - 48 of 48 fail (101 cycles)
     - 48 of 48 pass (35 cycles)
   * - Relock after a line held for 200 or 300 cycles on the SSC's slope
     - 64 of 64, median 600 cycles
     - 64 of 64, 201 to 6,241 cycles
   * - Study, enables and clean lines
     - 288 of 288, longest enable 10,169 cycles
     - 288 of 288, longest enable 11,460 cycles

Not run in this release: the eight-channel relock runs of the top on release 1.4, which the loop
bench's pauses stand in for, and the sweeps on the final netlist. The top's setup slack fell to
+1.1 ps at a port budget of the ADC interface (record *prx_signoff_12*).

CI: a rehearsal of ``.ci/run`` on a fresh clone of ``5caf655`` with an empty HOME passed all 29
steps in 27 minutes. A first rehearsal, started with the environment cleared of everything but
``PATH``, failed its ``top-flow`` step because the top's flow takes the Python with the layout
module from ``PYTHON_EXE``. The commits after ``5caf655`` change only the README and this record.
