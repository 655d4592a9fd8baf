prx_signoff_2: release run of both levels, SIGNOFF PASS
========================================================

``make signoff`` with ``RECORD=--record`` and ``JOBS=8``, on a clean clone of commit ``8ac344b``
in a build folder of its own, with an empty ``HOME`` (started 02:48, ended 03:37 UTC on
2026-12-24). It rebuilt both levels from synthesis to GDS at 8 threads, ran the whole sign-off
of ``prx_channel`` and then of ``prx_top``, and then the project's own checks of the final
netlists. ``signoff/pending`` was empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prx_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads ``not applicable`` there because the clone had no reference copy of the
specification's locked limits beside it to compare with. The same
configuration passed ``lock`` in the working copy (whole partition run at ``07a3398``, and
``signoff lock`` in CI). ``record`` is not applicable in a recording run: it wrote the figures
to ``runs/signoff.csv``, committed with this record. ``rebuilt`` is not applicable because no
view is committed; ``make views`` builds them.

Figures (sign-off reports)
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx_channel``
     - ``prx_top``
   * - Setup slack, SS (func)
     - +23.8 ps
     - +25.0 ps
   * - Hold slack, FF (func)
     - +10.4 ps
     - +18.1 ps
   * - Clock slew / port-register skew
     - 22.7 ps / 5.0 ps
     - 30.7 ps / 10.8 ps
   * - Static IR drop at the workload's power
     - 0.46%
     - 1.13%
   * - Power, peak workload
     - 56.3 mW
     - 486.8 mW (partitions at 60 mW each)
   * - Utilization
     - 66.7%
     - (strip 12.3%, flow check)
   * - Die area (locked goal)
     - 11,747 um2 (at most 11,747)
     - 125,459 um2 (at most 125,460)
   * - Synthesized cells
     - 35,477
     - 10,616 (own)
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 99.1%
     - 99.0% / 97.4%
   * - Symbols per cycle, peak workload
     - 18.0005
     - 144
   * - DRC / router violations
     - 0 / 0
     - 0 / 0

Own checks in the same run
--------------------------

.. code-block:: text

   === channel-equiv passed        === top-equiv passed
   === channel-scan-sim passed     (4 of 4 chains)
   === top-scan-sim passed         (36 of 36 chains)
   === channel-xcheck FAILED       (bench port list, below)
   === top-xcheck passed           (9 of 9)
   === top-bist-sim passed         (BIST 24 of 24 macros in full, both backgrounds; fault
                                    u_channel_5.u_hist_odd:17:3:1 named as BIST_FAIL_MAP 00010000;
                                    test_mode reset bypass; 36 of 36 chains)
   === top-bist-sim-test passed    (3 bad inputs fail as they must)
   === views passed                === views-test passed
   === flat-timing passed          (setup +23.3 ps SS, hold +9.7 ps FF; record flat_timing)
   === ir-report passed            (0.575% / 1.413% / 1.988% at 1.25 times peak; record ir_report)
   15 passed, 1 failed

The channel's four-state check failed to compile: its bench still instantiated ``prx_channel``
with the old port list (``nothing named adc_phase is declared for this implicit connection``).
The bench was brought up to the new ports and registers in ``ae07fa0`` (the top's bench too,
which had compiled with the new inputs left open), and both checks were run again in the same
clone on the release run's final netlists after pulling that commit:

.. code-block:: text

   make channel-xcheck: 12 passed, 0 failed (RTL and netlist, all unknown, ones, zeros, three random starts)
   make top-xcheck:     9 passed, 0 failed
   make xcheck-test:    3 passed, 0 failed (in the working copy; the bad inputs fail as they must)

So every own check passes on the release run's netlists, but the whole ``make signoff`` was not
run again from a clean checkout after ``ae07fa0``; the layouts and both sign-off verdicts do not
depend on that commit, which changes only the four-state benches.

Decisions in the run's history
------------------------------

* Partition placement density 0.64 (record ``prx_channel-09``).
* Steered ADC phase, frequency step per fired word, skip prediction, ``LOOP`` ``0x0001`` for
  the down-spread run (record ``prx_channel-10``).
* The top's strip held at its 97 frozen rows (``f27326d``): the floorplan's estimate from the
  new netlist asked for 99 and grew the die past the locked 125,460 um2.
* Sample-input budget of the partition at a minimum input delay of -20 ps (``388432e``): hold at
  the top into the sample port's clock gate (adc*_valid) came out at +1.6 ps in the first top
  sign-off check on the new RTL and at -5.2 ps with a budget of 0. Two other attempts were
  dropped: a post-route hold margin of 20 ps, which undid its rounds while the budget was
  unmended, and a second buffer on each adc*_valid net at the top, which the repair removed and
  which, once kept, moved the top's clock tree (setup -45.9 ps after global route). With the
  budget mended the post-route repair keeps 20 ps again (``8ac344b``).
* Layout and synthesis at 8 threads by default (``2b27dd8``), the count at which these layouts
  were built.
