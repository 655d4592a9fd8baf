Release 1.6
===========

Release 1.6 mends two faults of release 1.5's lock gate in the loop filter (*Eeklo-PRX
specification*, Acquisition and Line polarity; record *loop_gate*). A ``CTRL`` write that
changed ``prbs_sel`` or ``line_invert`` opened the gate whatever had set it, so an enabling
write that also changed the pattern, or a pattern write soon after an enable, let the checker
lock while the loop still settled, and it counted errored symbols on a clean line. A loss of lock
that the checker decided in the cycle in which such a write acted set the gate again, and the
channel relocked 99 to 101 cycles after the request, against the bound of 46. Both levels are
laid out again from the sources. The partition's outline, pins and power grid are unchanged.

What changed:

- Loop filter: a flag, set by reset, an open loop and the search and cleared once the gate is
  open, marks a gate that the loop's closing or a search set. A pattern or polarity write opens
  the gate only while that flag is clear, and its reseed masks a loss of lock flagged in the
  same cycle. The reference model takes the same rule.
- Specification and integration notes: the gate's rule, and an acquisition bound of about
  28,000 cycles, most within a few thousand, from an enable sweep of 61,440 enables whose
  longest took 27,031 cycles. The timing-loop bench and ``scripts/loop_sweep.py`` judge enables
  and pauses against 28,000 cycles.
- Benches: the timing-loop bench gains the tests ``enables`` (enables at rates of the specified
  range, with the pattern changed in the enabling write, in a later write or not at all) and
  ``pattern_loss`` (pattern writes whose request falls at every offset around the checker's own
  loss). Nine runs were added, three of them also on the final netlist, and
  ``make channel-loop-sim-test`` runs them on release 1.5's sources, where each fails.
  ``scripts/loop_sweep.py`` gains the sets ``enable_pattern``, ``enable_late``,
  ``pattern_loss`` and ``enable_rates``. The patches that take the sources back to releases 1.2
  to 1.4 were made again against the new loop filter.

Release 1.6 is commit ``b24a3b9``. ``make signoff RECORD=--record`` on a clean clone of
``4bf6035`` passed on both levels, with all 25 of the project's own steps passing and no listed
miss (record *prx_signoff_13*). ``b24a3b9`` adds to ``4bf6035`` the recorded figures, the
layout pictures, the run record and the integration notes' results. On that run's build the
release bars were then run at ``b24a3b9``, with the locked limits compared against the
specification's copy and every figure against ``runs/signoff.csv``, the partition first and the
top once the partition's run had ended. Excerpts of the output:

.. code-block:: text

   signoff run signoff/prx_channel.toml --release -j 7         (2026-12-27, 02:08 to 02:23)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/prx_top.toml --release -j 8             (2026-12-27, 02:23 to 03:00)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results on the RTL, from the sweeps of record *loop_gate*:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Set
     - Release 1.5
     - Release 1.6
   * - Enables that change ``prbs_sel`` in the enabling write (``enable_pattern``)
     - 119 of 6,400 count errored symbols
     - 0 of 6,400
   * - Enables followed by a pattern write 2 to 300 cycles later (``enable_late``)
     - 29 of 6,400 count errored symbols
     - 0 of 6,400
   * - Pattern writes around the checker's own loss (``pattern_loss``)
     - 192 of 1,632 relock 101 cycles after the request
     - 0 of 1,632, relock 34 to 36 cycles
   * - Enables at eight rates, 3 and 7 taps (``enable_rates``)
     - not run
     - 61,440 of 61,440 lock with no errored symbol, longest 27,031 cycles
   * - Release 1.5's sweeps and study (record *loop_closing*)
     - every run passes
     - every run passes, with the same figures

The three new 3-tap runs that the release run simulates on the RTL only also ran on its final
partition netlist (``1d478f7d0804``), with ``make channel-loop-sim`` given those runs, at
``e2acc68``, and passed:

.. code-block:: text

   test=enables,flip=enable,pattern=13,seed=32: PASS, enables locked 40 of 40, longest 5389
        cycles ..., enables with errored symbols 0 (32.5 s)
   test=enables,flip=late,pattern=31,seed=24: PASS, enables locked 40 of 40, longest 8031
        cycles ..., enables with errored symbols 0 (41.0 s)
   test=pattern_loss,latency=7,pattern=13,line_phase=0.2086,seed=2: PASS, 17 switches,
        longest relock 36 cycles after the request ..., 0 over the bound (6.7 s)

The three 7-tap runs run on the RTL only, since the hardened partition has 3 taps.

The top's setup slack rose from +1.1 to +13.6 ps and its hold slack fell from +18.0 to +8.2 ps
with the new layouts (record *prx_signoff_13*). Not run in this release: the eight-channel
relock runs of the top, and the sweeps on the final netlist.

CI: a rehearsal of ``.ci/run`` on a fresh clone of ``e2acc68``, with the environment cleared to
``PATH`` and ``PYTHON_EXE`` and an empty HOME, passed all 29 steps in 33 minutes. The commits
after ``e2acc68`` change only this record.
