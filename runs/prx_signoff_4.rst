prx_signoff 4: release run of the strip of slices at 1cc3b77
============================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``1cc3b77`` with an empty build
folder and an empty HOME, on 2026-12-24 from 16:05 to 17:09. The clone stood beside the
specification's folder, so the sign-off command's ``lock`` check compared the locked limits this
time (it showed N/A in record *prx_signoff_3*). The RTL, constraints and layout scripts equal
those of ``0ee5403``, the commit of *prx_signoff_3*; the commits in between change the
equivalence check's set-up, a strip bench run, the listed misses, the scripts that count them,
and documents.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN prx_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals;
                not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=13404 die_area_um2=1.1327e+05 cell_area_um2=4156.8 wire_length_um=2.3656e+05
            power_mw=489.19 setup_slack_ns=0.003773 hold_slack_ns=0.015581
   22 passed, 0 failed, 0 listed misses   (own steps)

The top is still not signed off, for the one reason of *prx_signoff_3*: the locked testbench's
``workload`` run fails on the RTL and on both netlists (``BENCH FAIL cycle 6037: workload:
channel 3 sent 6 codeword events in the window, 3 a codeword apart, 6 or more expected``), and
the command's coverage, mutants, gatesim and goals checks follow from it. Record
*workload_seeds* compares the run on eight bench seeds with release 1.0.

The recorded figures equal those of *prx_signoff_3*: the command's record left
``runs/signoff.csv`` unchanged in the clone, and the final netlists are the same files
(top ``3504036fa8ab``, partition ``30d3e67ac72c``), as are the figures below.

Own checks
----------

.. code-block:: text

   top-passing-runs   coverage lines 99.0%, branches 97.8%; mutants all 27 of 30 caught (26 by the
                      locked bench alone, 86.7%), control 18 of 20 caught and 1 equivalent (90.0%)
   channel-equiv      passed      top-equiv        passed, equivalent, 892 tap cells dropped (4 s)
   channel-scan-sim   passed      top-scan-sim     passed, 36 of 36 chains
   channel-xcheck     passed      top-xcheck       passed, 9 of 9
   top-strip-sim      passed, 8 runs on the final netlists, reg_reset_short a listed miss
   top-strip-sim-test passed      vt-share         passed, partition 22.79%, top 4.22%
   top-bist-sim       passed, 24 of 24 macros, fault in channel 5 named as 0x00010000
   views, views-test  passed      flat-timing      passed: func SS setup +9.0 ps, func FF hold +10.4 ps
   ir-report          passed: partition 0.575%, top 1.452% at 1.25 times peak, sum 2.027%

Mutants and coverage ran on the generated configuration without the listed runs
(``flow/without_run.py``). The draw is the same as in *prx_signoff_3*. Mutant 26, the test-mode
bypass of the core reset into ``reg_clk`` (``u_centre.u_core_reset_reg_sync.test_mode`` stuck
at 0), which survived there, is now caught by the strip bench's ``test_mode_resets``
(``build/signoff/prx_top_passing_runs/mutants/mutants.csv``); the command's figure counts the
locked bench alone, which does not catch it. The survivors are bit 27 of ``EV_DROPS``, and four
inside the partition (a Booth sign bit in channel 7, an LMS reset value in channel 6, the event
gate's reset in channel 0, bit 26 of channel 2's empty-cycle counter).

The top's equivalence check, listed in *prx_signoff_3*, passes here (*Netlist equivalence of the
placed netlists*). ``test_mode_resets``, which came in after *prx_signoff_3*, passes on the final
netlists.

Not run: ``signoff run --release`` on either level, since the top has open items and the
release bar allows none.
