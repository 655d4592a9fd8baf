prx_signoff 10: release run of release 1.3, the timing-loop mend, at 1f3d708
============================================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``1f3d708`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-26 from 06:08 to 07:13 (65 minutes at 8 threads, the first 32 beside a CI rehearsal of
the same commit at lower priority). It built the partition and the top from synthesis to GDS and
views, signed off ``signoff/prx_channel.toml`` and ``signoff/prx_top.toml``, and ran the
project's own steps on the final netlists.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (partition): synth_cells=35118 cell_area_um2=5840.1 wire_length_um=1.967e+05
            power_mw=56.354 setup_slack_ns=0.014038 hold_slack_ns=0.009688
            bench_loop_latency_p18=11
   figures (top): bench_symbols_per_cycle=144 synth_cells=13326 die_area_um2=1.1327e+05
            power_mw=489.48 setup_slack_ns=0.006539 hold_slack_ns=0.00637
   25 passed, 0 failed, 0 listed misses   (own steps)

``record`` is not applicable in a run that writes the figures. The command wrote them to
``runs/signoff.csv``, committed in ``2cf4d61``, where ``signoff run --release`` then compared
them on the same build (record *Release 1.3*). The final netlists are ``949668f5e630``
(partition) and ``90f72224e87f`` (top), the same as the development build's.

Coverage and mutants, by the design's own bench:

.. code-block:: text

   partition  lines 99.6%, branches 98.4%; mutants all 93.3%, control 90.0%
              survivors: 1 (all), rtl/prx_rs_counter.sv:58, a constant bit of the shift;
              96 (control), rtl/prx_prbs_checker.sv:205, pending inverted in the lock gate's
              enable; 106 (control), rtl/prx_adc_command.sv:95, '!hold' stuck at 1 in the slot
   top        lines 98.4%, branches 97.3%; mutants all 96.7%, control 95.0%
              survivors: 27 (all), EV_DROPS bit 27 stuck at 0; 107 (control), channel 0's
              event data gate reset stuck at 0

The partition's two control survivors were also put into copies of the RTL by hand (the lock
gate's enable as ``dec_valid | ~pending | ...``, and the command slot's reset on a window gap
without ``!hold``) and run on the polarity, timing-loop and strip benches: all 12, 25 and 12
runs pass on each, so those benches do not catch them either. No better test was written for
them in this release.

Own steps
---------

.. code-block:: text

   channel-flow, top-flow  both levels to GDS; the partition's floorplan check 17 passed,
                           utilization 66.7% with the tree allowance
   channel-equiv           partition netlist against the RTL: equivalent
   top-equiv               top netlist against the RTL: equivalent
   scan-sim                partition chains 1,238, 1,238, 1,238 and 1,239 (inverting); all 36
                           chains of the top, 32: 92, 33: 1,738, 34 and 35: 1,739 (inverting)
   channel-xcheck, top-xcheck   passed (top: 9 runs)
   top-strip-sim           12 passed on the final netlists; top-strip-sim-test 3 passed (each
                           run fails on its seeded fault)
   channel-polarity-sim    12 passed on the final netlist; channel-polarity-sim-test 5 passed
                           (each run fails on release 1.0's detector rule)
   channel-loop-sim        16 passed on the final netlists; channel-loop-sim-test 17 passed and
                           8 listed misses (runs that also pass on release 1.2's sources)
   vt-share                prx_channel 8,573 of 39,588 SLVT (21.66%), prx_top 2,174 of 26,948
                           (8.07%); vt-share-test fails an all-SLVT copy, as it must
   top-bist-sim            BIST over 24 macros twice, the fault named in BIST_FAIL_MAP 10000,
                           test access; top-bist-sim-test passed
   views                   17 files, 12 read-back checks passed (partition func SS setup +8.9 ps,
                           top func SS setup +5.4 ps on the hand-off SPEF; FF hold +9.8 and +6.7 ps)
   flat-timing             func SS: setup +13.6 ps, hold +24.0 ps; func FF: hold +6.4 ps
   ir-report               0.575%, 1.452%, 2.027% summed at 1.25 times peak power

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (*prx_signoff_9*)
     - Release 1.3
   * - Partition setup at SS, hold at FF
     - +12.0 ps, +10.5 ps
     - +14.0 ps, +9.7 ps
   * - Top setup at SS, hold at FF
     - +16.2 ps, +10.2 ps
     - +6.5 ps, +6.4 ps
   * - Flat setup at SS, hold at FF
     - +11.5 ps, +7.2 ps
     - +13.6 ps, +6.4 ps
   * - Partition cells synthesized, power
     - 35,696 (the patched copy), 56.32 mW
     - 35,118, 56.35 mW
   * - Top cells synthesized, power, die
     - 13,415, 489.6 mW, 113,268 um2
     - 13,326, 489.5 mW, 113,268 um2
   * - IR at 1.25 times peak power
     - 0.759%, 1.453%, 2.212%
     - 0.575%, 1.452%, 2.027%
   * - SLVT share
     - 21.60%, 6.61%
     - 21.66%, 8.07%
   * - Mutants (all, control)
     - partition 29 and 19, top 29 and 18
     - partition 28 and 18, top 29 and 19
   * - Coverage (lines, branches)
     - partition 100% and 99.1%, top 99.0% and 97.8%
     - partition 99.6% and 98.4%, top 98.4% and 97.3%

The view checks read the hand-off SPEF of each level back with the layout tool's timer. Their
setup figures (+8.9 and +5.4 ps) are below the sign-off command's (+14.0 and +6.5 ps) on the
same layouts; the difference was not examined in this run.
