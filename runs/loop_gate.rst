Lock gate: enables that change prbs_sel, and a pattern write in the cycle of the checker's loss
================================================================================================

Release 1.5's loop filter let a ``CTRL`` write that changes ``prbs_sel`` open the lock gate
whatever had set it, and let the checker's own loss of lock win over a write's reseed in the
same cycle. The mend at ``2ae0ec6`` keeps a gate that the loop's closing or a search set until
its settling run has passed, and masks a loss of lock that falls in the cycle of the reseed
(*Eeklo-PRX specification*, Acquisition). This record gives the timing-loop bench's runs that
show both faults at the ports, and the sweeps before and after the mend on the RTL.

Release 1.5's figures come from its sources as ``tests/cases/release_1_5_loop.patch`` gives them
back (commit ``5caf655``, the loop filter and the channel model), in a copy that
``scripts/loop_sweep.py --rtl`` runs. The sweeps ran with the bench and the sweep script of
commit ``529653d`` on the RTL of ``2ae0ec6``. The enable sweep over eight rates ran at
``1df1f4c``, whose bench, script and RTL are the same.

Seen from the bench
-------------------

*An enable that changes the pattern.* The channel is brought up as the integration notes say,
then disabled with the other pattern selected, moved to a new rate, given its taps, ``H1``,
``LOOP`` and a random ``PHASE_INIT`` back, and enabled by one ``CTRL`` write that selects the
line's pattern. On release 1.5 the checker sometimes locks within 45 to 293 cycles of that
write, while the loop is still settling, and counts errored symbols within a few cycles of the
lock. With ``THRESH`` at 0 each such codeword raises an event. The same enable on the mend waits
for the settling run:

.. code-block:: text

   release 1.5  enable 3: ppm=-300 loop=0202 adapt=0 start=random pattern_write=0 lock=45 errors=9 events=1 losses=0
                BENCH FAIL cycle 18472: enable 3, locked in cycle 16465: 9 errored symbols on a clean line
   mend         enable 3: ppm=-300 loop=0202 adapt=0 start=random pattern_write=0 lock=153 errors=0 events=0 losses=0

(``+test=enables +flip=enable +enables=3 +pattern=31 +seed=21``.) A second write that selects the
line's pattern 3 to 124 cycles after an enable that kept the other one does the same.

*A pattern write at the checker's own loss.* The checker counts its blocks of 64 checked cycles
from its lock, so on a line with a word in every cycle its own loss falls a whole number of
blocks after the lock that ``STATUS`` shows. ``pattern_loss`` uses that to change the line's
pattern 8 cycles into a block and to request the pattern write at every offset from 5 cycles
ahead of the block's end to 2 cycles after it. On release 1.5 the request at offset -2, whose
write acts in the cycle of the loss, relocks 101 cycles after the request (the bench counts to
the ``STATUS`` read that shows the lock). Every other offset relocks 34 to 36 cycles after it:

.. code-block:: text

   release 1.5  switch 4: offset=-2 relock=101 errors=0 events=0 losses=0
                BENCH FAIL cycle 6412: pattern_loss: switch 4, offset=-2, locked 101 cycles after the write, bound 46
   mend         switch 4: offset=-2 relock=35 errors=0 events=0 losses=0

The bench checks its prediction: where the request comes 2 or more cycles after the predicted
loss, ``STATUS`` must show the loss within a cycle of it. No run of the sweeps below missed it.

Runs in ``flow/loop.mk``
------------------------

Each run fails on release 1.5's sources in ``channel-loop-sim-test`` (no run is listed as
passing there) and passes on the mend. Times are at two simulator threads a run, two or three
runs side by side. The netlist times are on a netlist that synthesis alone made of this RTL (no
scan, no layout), since no final netlist was built here, and the mend passed every run timed
there.

.. list-table::
   :header-rows: 1
   :widths: 50 18 10 10 12

   * - Run
     - List
     - Mend
     - 1.5
     - Netlist
   * - ``+test=enables +flip=enable +enables=3 +pattern=31 +seed=21``
     - ``LOOP_GATE_RUNS``
     - 1.4 s
     - 1.3 s
     - 5.5 s
   * - ``+test=enables +flip=late +enables=6 +pattern=31 +seed=13``
     - ``LOOP_GATE_RUNS``
     - 1.5 s
     - 1.6 s
     - 6.5 s
   * - ``+test=pattern_loss +switches=5 +seed=1``
     - ``LOOP_GATE_RUNS``
     - 1.1 s
     - 1.3 s
     - 3.2 s
   * - ``+test=enables +flip=enable +pattern=13 +seed=32``
     - ``LOOP_GATE_RTL_RUNS``
     - 3.7 s
     - 3.3 s
     - 21.3 s
   * - ``+test=enables +flip=late +pattern=31 +seed=24``
     - ``LOOP_GATE_RTL_RUNS``
     - 3.8 s
     - 3.2 s
     -
   * - ``+test=pattern_loss +latency=7 +pattern=13 +line_phase=0.2086 +seed=2``
     - ``LOOP_GATE_RTL_RUNS``
     - 1.7 s
     - 1.7 s
     - 4.8 s
   * - ``+test=enables +flip=enable +taps=7 +pattern=31 +seed=3``
     - ``LOOP_GATE_TAPS7_RUNS``
     - 5.0 s
     - 5.3 s
     -
   * - ``+test=enables +flip=late +taps=7 +pattern=31 +seed=10``
     - ``LOOP_GATE_TAPS7_RUNS``
     - 4.8 s
     - 4.7 s
     -
   * - ``+test=pattern_loss +taps=7 +seed=2``
     - ``LOOP_GATE_TAPS7_RUNS``
     - 2.6 s
     - 2.4 s
     -

The enable runs were taken from the sweeps below: on release 1.5 their first errored enable is
their last (the short runs) or comes early, and every enable of the run locks within the bench's
bound of 13,000 cycles on both releases, so that the run fails on the errored symbols alone.
``make channel-loop-sim-rtl`` passed all 98 runs in 128 s and ``make channel-loop-sim-test``
gave 62 passed and the 35 listed misses of the earlier releases in 130 s, both at three runs
side by side. The nine runs add 26 s of simulation to each, about 7 s of wall time at four runs
side by side by their sum.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Set (``scripts/loop_sweep.py``)
     - Release 1.5
     - Mend
   * - ``enable_pattern``, seeds 1 to 40: 160 runs of 40 enables at 3 and 7 taps, both
       patterns
     - 119 of 6,400 enables count errored symbols (1 to 107, one with a loss of lock), in 82
       runs, at -500 (1), -300 (60), -100 (1), 0 (3) and +100 ppm (54)
     - 0 of 6,400
   * - ``enable_late``, seeds 1 to 40, the same with a second write 2 to 300 cycles after
       the enable
     - 29 of 6,400 enables count 1 to 15 errored symbols, in 28 runs, at -500 (1), -300 (15), 0
       (2) and +100 ppm (11), the write 3 to 124 cycles after the enable
     - 0 of 6,400
   * - ``pattern_loss``, seeds 1 to 4: 96 runs of 17 switches, 3 and 7 taps, latencies 2 to 7,
       both patterns, off the command grid
     - 192 of 1,632 switches relock 101 cycles after the request, all at offset -2, two in
       every run
     - 0 of 1,632, relock 34 to 36 cycles
   * - ``channel-loop-sim-test``, the nine runs above
     - 9 of 9 fail
     - 9 of 9 pass

The enables draw their rate from the eight of the enable sweep, so a quarter of them fall at
-300 and +100 ppm, where nearly all the errored enables are, and release 1.5's rate per enable
(1 in 54 and 1 in 221) is higher than over the whole range. ``pattern_loss`` puts one request of
every eight in the cycle of the loss on purpose. A write that follows the source's change at
random meets it far less often.

Enable sweep
------------

``enable_rates`` on the mend, seeds 1 to 32: 1,536 runs of 40 enables, each run at one of the
rates -5,000, -2,500, -1,000, -500, -300, -100, 0 and +100 ppm, with no change of pattern (one
enable in two from the symbol centre), with the change in the enabling write, and with the change
in a later write, at 3 and 7 taps, ``LOOP`` 0x0001 or 0x0202 and ``adapt_en`` set or clear at
random. Lock is counted from the enabling write's request.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Mend
   * - Enables
     - 61,440, every one locked, none with an errored symbol, an event or a loss of lock
   * - Median, 99th percentile, 99.9th percentile
     - 1,049, 9,269 and 14,189 cycles
   * - Longest
     - 27,031 cycles, at -100 ppm, ``LOOP`` 0x0001, adaptation off, 3 taps, no change of
       pattern (``+test=enables +flip=none +ppm=-100 +taps=3 +pattern=13 +seed=11``, enable 7)
   * - Longest at 7 taps
     - 22,589 cycles, at +100 ppm, ``LOOP`` 0x0202, adaptation on, from the symbol centre
   * - Longest with a change of pattern
     - 20,861 cycles (in the enabling write, +100 ppm, 7 taps), 18,614 (in a later write)
   * - Over 12,000, 13,000, 15,000 and 20,000 cycles
     - 131, 130, 60 and 12 enables. Those over 20,000 are at -100, 0 and +100 ppm

Per rate, the median lock ranged from 235 cycles (0 ppm) to 2,437 (-1,000 ppm) and the longest
from 10,612 (-5,000 ppm) to 27,031 (-100 ppm). The two fault sweeps above give the same picture
on the mend: longest 20,733 cycles with the change in the enabling write and 18,376 with it in a
later write, 99th percentile 9,365 and 9,095 cycles.

At the specification's bound
----------------------------

The specification now gives about 28,000 cycles for an enable and for the relock after a line
fault, and the bench and the sweep script of ``6516126`` judge against 28,000. The three enable
sweeps ran again there on the mend, six runs side by side (``make loop-sweep``), with the same
runs and draws:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Set
     - Runs passed
     - Lock from the enabling write's request
   * - ``enable_rates``, seeds 1 to 32
     - 1,536 of 1,536
     - 61,440 enables, longest 27,031 cycles at -100 ppm, 131 over 12,000, 12 over 20,000,
       none over 28,000, none with an errored symbol, an event or a loss of lock
   * - ``enable_pattern``, seeds 1 to 40
     - 160 of 160
     - 6,400 enables, longest 20,733 cycles at 0 ppm, 17 over 12,000, none errored
   * - ``enable_late``, seeds 1 to 40
     - 160 of 160
     - 6,400 enables, longest 18,376 cycles at 0 ppm, 11 over 12,000, none errored

The per-rate medians and longest enables are those of the first sweep. The bound was chosen from
the sweep it is judged on, so these runs show only that no enable of the sweep exceeds it.

Release 1.5's sweeps on the mend
--------------------------------

The sets of record *loop_closing* and the study ran again on the mend at ``5e59f74`` (the RTL of
``2ae0ec6``), twelve runs side by side, and gave release 1.5's results:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Set
     - Mend
   * - ``phase``, seeds 1 to 8
     - 288 of 288 pass
   * - ``post30_phase``, seeds 1 to 11
     - 264 of 264 pass
   * - ``post20``, seeds 1 to 4
     - 48 of 48 pass
   * - ``pattern_change``, seeds 1 and 2
     - 48 of 48 pass, relock 35 cycles after the request
   * - ``post30``, seeds 1 to 8
     - 96 of 96 pass
   * - ``pause``, seeds 1 to 16
     - 64 of 64 pass, relock 201 to 6,241 cycles (median 469 at 3 taps, 2,113 at 7)
   * - ``reenable``, seeds 1 to 16
     - 32 of 32 pass, lock 1,017 to 4,131 cycles
   * - Study (``make loop-study``), seeds 1 to 8
     - 288 of 288 pass, longest enable 11,460 cycles

Misses and what was not run
---------------------------

- At ``1df1f4c`` the specification and the integration notes gave about 12,000 cycles for an
  enable, and the bench's enable runs held each enable to 13,000. On the mend 130 of the 61,440
  enables of the enable sweep, and 16 and 10 of the 6,400 of the two fault sweeps, took longer,
  so 116 of the sweep's 1,536 runs failed on that bound alone, as did 14 and 9 runs of the fault
  sweeps. The runs in ``flow/loop.mk`` were chosen among those that lock within that bound. The
  bound is now the specification's 28,000 (section above).
- Release 1.5 also had slow enables in these sweeps, one of 39,147 cycles at +100 ppm.
- The netlist times are on a synthesized netlist of this RTL, not on the final netlist, and
  ``make channel-loop-sim`` was not run, because no layout was run. Release 1.5's sources were
  not simulated as a netlist.
- ``make channel-loop-sim-rtl`` and ``channel-loop-sim-test`` ran three runs side by side rather
  than the four of CI, to stay within six threads.
- The new tests were linted with Verilator (``--lint-only``) but not run in it.
- ``runs/runs.csv`` has no row for these runs, because its columns are the layout's figures.
