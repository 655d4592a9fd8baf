prx_signoff 3: release run of the top's strip of slices
=======================================================

``make signoff RECORD=--record`` ran on a clean checkout of commit ``0ee5403`` with an empty
build folder and an empty HOME. It built both levels from synthesis to GDS, ran the sign-off
command whole on each level, then the project's own checks. The partition is unchanged from
release 1.0, and its flow rebuilt it bit for bit (its final netlist and DEF equal those of
release 1.0's run by checksum).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prx_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN prx_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals
   figures: synth_cells=13404 die_area_um2=1.1327e+05 cell_area_um2=4156.8 wire_length_um=2.3656e+05
            power_mw=489.19 setup_slack_ns=0.003773 hold_slack_ns=0.015581
   21 passed, 1 failed   (own steps; top-equiv failed, see below)

The top is not signed off. Every open item comes from one listed miss, the locked testbench's
``workload`` run (``signoff/pending``): it fails on RTL and on both netlists, so the command
draws no mutant and measures no coverage at this level, and the goal on symbols per cycle,
which that run measures, has no figure. The cause is the run's counting window, which starts
after eight register reads; the outer channels' reads take one ``reg_clk`` edge more through
the trunks, the window moves 23 cycles against the injected errors, and two channels keep too
few spacings of a codeword. Every event word of the run equals the model's, and the same run
fails on release 1.0's RTL with 5 of 8 bench seeds. The lock check shows N/A here only because
the clean checkout stood outside the project's folder.

On a generated copy of the configuration without that run and without the strip bench's
listed ``reg_reset_short`` (``flow/without_run.py``), the same command gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed   lines 99.0%, branches 97.8% by the design's own bench
   PASS  mutants      2 of 2 items passed   all 26 of 30 (86.7%), control 18 of 20 (90.0%)

Five of its mutants lay in the slices, one in the FIFO, one in the bridge and two in the BIST
controller, and all were caught. The survivors: the test-mode bypass of the core reset into
``reg_clk`` (a later commit adds the strip bench's ``test_mode_resets``, which fails on that
change; the command was not run again), bit 27 of ``EV_DROPS`` (2^27 drops are out of a short
run's reach), and four inside the partition (a Booth sign bit, an LMS reset value, the event
gate's reset and bit 26 of a channel's empty-cycle counter).

The project's equivalence check of the top's final netlist (``make top-equiv``) ended with no
answer after 377 s: the checker found no relation between the RTL's and the netlist's
registers without a named reset. The sign-off command's own ``equiv`` check, which compares
the final netlist with the synthesized one, passed (6 of 6), and the partition's check proved
equal.

Before and after
----------------

Release 1.0's figures are those of record *prx_signoff_2*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Strip height
     - 97 rows, 26.19 um
     - 42 rows, 11.34 um
   * - Die
     - 820.96 x 152.82 um, 125,459 um2
     - 820.96 x 137.97 um, 113,268 um2 (-9.7%)
   * - Top cells, synthesized
     - 10,616
     - 13,404
   * - Top logic cells in the final layout (taps and fill excluded)
     - 23,534
     - 30,363
   * - Top cell area, routed
     - 3,811 um2
     - 4,157 um2
   * - Top wirelength
     - 250,989 um
     - 236,555 um
   * - Top power (partitions at 60 mW each)
     - 486.8 mW (workload run)
     - 489.2 mW (stamps run, since workload fails)
   * - Static IR, partition / top, at the run's power
     - 0.460% / 1.131%
     - 0.460% / 1.162%
   * - IR at 1.25 times peak power, partition / top / sum
     - 0.575% / 1.413% / 1.988%
     - 0.575% / 1.452% / 2.027%
   * - Partition setup (SS) / hold (FF)
     - +23.8 / +10.4 ps
     - +23.8 / +10.4 ps (same layout)
   * - Top setup (SS) / hold (FF)
     - +25.0 / +18.1 ps
     - +3.8 / +15.6 ps
   * - Flat timing, setup at SS / hold at FF
     - +23.3 / +9.7 ps
     - +9.0 / +10.4 ps
   * - SLVT share, top
     - 7.30% (this script on release 1.0's layout)
     - 4.22%
   * - Top scan chains 33 to 35
     - 1,662 and 1,663 flops
     - 1,738 flops each

The top's tightest setup path is ``ev_ready`` into the FIFO's read pointer (+3.8 ps), within
its 340 ps input budget.

Own checks
----------

.. code-block:: text

   channel-equiv      passed      top-equiv         FAILED (no answer)
   channel-scan-sim   passed      top-scan-sim      passed, 36 of 36 chains
   channel-xcheck     passed      top-xcheck        passed
   top-strip-sim      passed, 7 runs on the final netlists, reg_reset_short a listed miss
   top-strip-sim-test passed      vt-share          passed, partition 22.79%, top 4.22%
   top-bist-sim       passed, 24 of 24 macros, fault in channel 5 named as 0x00010000
   views, views-test  passed      flat-timing       passed      ir-report    passed

Not run: ``signoff run --release`` on either level, since the top has open items and the
release bar allows none. The strip bench's ``test_mode_resets`` came in after this run.
