Release 1.4
===========

Release 1.4 mends two cases in which release 1.3's timing loop let clean lines count errored
symbols under the specified SSC (*Eeklo-PRX specification*, LMS adaptation, Mueller-Muller
detector, Acquisition, and Seeding and lock; record *loop_relock*). After a line fault on the
SSC's falling slope the checker relocked while the taps that the LMS had moved on the faulty
line were still coming back, and with seven FFE taps the line of review case 2 (first
postcursor 0.3 at 7 LSB a level) walked tap 2 and ``h1`` far enough to move the lock point off
the eye. Both levels are laid out again from the sources (*Eeklo-PRX specification*, Releases
and layouts). The partition's outline, pins and power grid are unchanged.

What changed:

- Loop filter: a loss of lock that the checker decides itself arms the lock gate, unless the
  loop is frozen. Pattern and polarity writes, whose loss comes on request, relock as before.
- Checker: the received word ``0x5_5555_5555`` (a line held at level +3) is errored, never a
  polarity mismatch, and a flag of its own tells the loop filter of a loss of lock.
- LMS block: with four or more taps, tap 2 adapts on the previous decision's sign on checked
  decisions with the main tap held and ``SLICER`` below 32. The partition has 3 taps, so its
  netlist keeps release 1.3's LMS.
- Benches: the timing-loop bench takes ``+pattern`` and ``+held`` and gains 35 runs (6 at 3 taps
  on the RTL and the final netlist, 28 at 7 taps on the RTL, and ``pattern_write``), and
  ``make channel-loop-sim-test`` runs the new fault runs on release 1.3's sources, where each
  must fail. ``make loop-sweep`` runs the bench over seeds, and ``make loop-study`` the study.
- Release 1.2's ECO patch, scripts and ECO sign-off configurations are back in the tree, outside
  the build and CI; they run at commit ``b9ab0af``.

Two runs of the timing-loop bench, the line of review case 2 at 3 taps on two seeds, count one
errored symbol each, as on release 1.3. They stand in ``signoff/pending``, so the loop's goal for
that line at 3 taps is not met (record *loop_relock*).

Release 1.4 is commit ``3b2a202``. ``make signoff RECORD=--record`` on a clean clone of
``d5a009a`` passed on both levels, with all 25 of the project's own steps passing (record
*prx_signoff_11*). ``3b2a202`` adds to ``d5a009a`` the recorded figures, the layout pictures,
the integration notes' results and document changes. On that run's build the release bars were
then run at ``3b2a202``, the partition at seven jobs and the top at eight side by side, with the
locked limits compared against the specification's copy and every figure against
``runs/signoff.csv``. Excerpts of their output:

.. code-block:: text

   signoff run signoff/prx_channel.toml --release -j 7         (2026-12-26, 11:14 to 11:32)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/prx_top.toml --release -j 8             (2026-12-26, 11:14 to 11:47)
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
