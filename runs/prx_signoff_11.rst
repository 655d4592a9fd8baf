prx_signoff 11: release run of release 1.4, the relock and seven-tap mend, at d5a009a
====================================================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``d5a009a`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-26 from 09:59 to 11:07 (68 minutes at 8 threads, the first 38 beside a CI rehearsal of
the same commit at lower priority). It built the partition and the top from synthesis to GDS and
views, signed off ``signoff/prx_channel.toml`` and ``signoff/prx_top.toml``, and ran the
project's own steps on the final netlists.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (partition): synth_cells=35347 cell_area_um2=5840.9 wire_length_um=2.0159e+05
            power_mw=56.022 setup_slack_ns=0.020807 hold_slack_ns=0.009775
            bench_loop_latency_p18=11
   figures (top): bench_symbols_per_cycle=144 synth_cells=13349 die_area_um2=1.1327e+05
            power_mw=489.57 setup_slack_ns=0.017869 hold_slack_ns=0.006028
   25 passed, 0 failed, 0 listed misses   (own steps)

``record`` is not applicable in a run that writes the figures. The command wrote them to
``runs/signoff.csv``. The final netlists are ``639ee545b88d`` (partition) and ``bef39ea6fc4f``
(top).

Coverage and mutants, by the design's own bench:

.. code-block:: text

   partition  lines 99.1%, branches 97.9%; mutants all 93.3%, control 80.0%
              survivors: 1 (all), rtl/prx_rs_counter.sv:58, a constant bit of the shift;
              93 (control), rtl/prx_prbs_checker.sv:205, locked inverted in lost_cycle;
              97 (control), rtl/prx_prbs_checker.sv:211, pending inverted in the lock gate's
              enable; 100 (control), rtl/prx_adc_command.sv:118, hold inverted as the
              condition of the hold age's count; 107 (control), rtl/prx_adc_command.sv:95,
              '!hold' stuck at 1 in the slot
   top        lines 98.4%, branches 97.3%; mutants all 96.7%, control 95.0%
              survivors: 27 (all), EV_DROPS bit 27 stuck at 0; 107 (control), channel 0's
              event data gate reset stuck at 0

The draw of mutants follows the RTL, so the partition's numbers differ from release 1.3's for
the same survivors (97 and 107 were 96 and 106). Survivor 93, new with the lost-lock flag, was
put into a copy of the RTL by hand: the timing-loop bench's ``pattern_write`` run, written for
it, fails there (relock after 101 cycles against a bound of 46) and passes on this release.
Survivor 100 was put into a copy too; 6 timing-loop and 4 polarity runs pass on it, so no bench
of ours catches it, and no better test was written for it. Survivor 97 changes only when the
lock registers' clock gate opens (the registers it adds a clock to load their own values or
outcomes that no valid cycle reads), which no bench can see.

Own steps
---------

.. code-block:: text

   channel-flow, top-flow  both levels to GDS; the partition's floorplan check 17 passed,
                           utilization 66.9% with the tree allowance
   channel-equiv           partition netlist against the RTL: equivalent
   top-equiv               top netlist against the RTL: equivalent
   scan-sim                partition chains 1,238, 1,239, 1,238 and 1,239 flops (1 and 3
                           inverting); all 36 chains of the top, 32: 92, 33: 1,738, 34 and
                           35: 1,739 (34 and 35 inverting)
   channel-xcheck, top-xcheck   passed
   top-strip-sim           12 passed on the final netlists; top-strip-sim-test 3 passed
   channel-polarity-sim    12 passed on the final netlist; channel-polarity-sim-test 5 passed
   channel-loop-sim        21 passed and 2 listed misses on the final netlists;
                           channel-loop-sim-test 29 passed and 30 listed misses (runs that
                           also pass on release 1.2's or 1.3's sources)
   vt-share                prx_channel 8,975 of 39,689 SLVT (22.61%), prx_top 2,261 of 28,086
                           (8.05%); vt-share-test fails an all-SLVT copy, as it must
   top-bist-sim            BIST over 24 macros twice, the fault named in BIST_FAIL_MAP 10000,
                           test access; top-bist-sim-test passed
   views                   17 files, 12 read-back checks passed (partition func SS setup +15.4 ps,
                           top +13.7 ps on the hand-off SPEF; FF hold +9.8 and +6.6 ps)
   flat-timing             func SS: setup +12.3 ps, hold +23.1 ps; func FF: hold +6.0 ps
   ir-report               0.575%, 1.453%, 2.028% summed at 1.25 times peak power

The two listed misses are the timing-loop bench's runs of the line of review case 2 at 3 taps
(``signoff/pending``, record *loop_relock*), which count one errored symbol each on the final
netlist as on the RTL.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (*prx_signoff_10*)
     - Release 1.4
   * - Partition setup at SS, hold at FF
     - +14.0 ps, +9.7 ps
     - +20.8 ps, +9.8 ps
   * - Top setup at SS, hold at FF
     - +6.5 ps, +6.4 ps
     - +17.9 ps, +6.0 ps
   * - Flat setup at SS, hold at FF
     - +13.6 ps, +6.4 ps
     - +12.3 ps, +6.0 ps
   * - Partition cells synthesized, power
     - 35,118, 56.35 mW
     - 35,347, 56.02 mW
   * - Top cells synthesized, power, die
     - 13,326, 489.5 mW, 113,268 um2
     - 13,349, 489.6 mW, 113,268 um2
   * - IR at 1.25 times peak power
     - 0.575%, 1.452%, 2.027%
     - 0.575%, 1.453%, 2.028%
   * - SLVT share
     - 21.66%, 8.07%
     - 22.61%, 8.05%
   * - Mutants (all, control)
     - partition 28 and 18, top 29 and 19
     - partition 28 and 16, top 29 and 19
   * - Coverage (lines, branches)
     - partition 99.6% and 98.4%, top 98.4% and 97.3%
     - partition 99.1% and 97.9%, top 98.4% and 97.3%

The view checks read the hand-off SPEF of each level back with the layout tool's timer: setup
+15.4 and +13.7 ps, against the sign-off command's +20.8 and +17.9 ps on the same layouts. The
difference was not examined in this run.
