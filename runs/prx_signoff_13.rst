prx_signoff 13: release run of release 1.6, the lock gate's rule for pattern writes, at 4bf6035
=================================================================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``4bf6035`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-27 from 00:34 to 02:04 (90 minutes at 8 threads, with the timing-loop sweeps of record
*loop_gate* running beside it on six threads). It built the partition and the top from synthesis
to GDS and views, signed off ``signoff/prx_channel.toml`` and ``signoff/prx_top.toml``, and ran
the project's own steps on the final netlists. A scratch run of the same flow on ``2ae0ec6``,
whose RTL and model are the same, gave the same sign-off figures.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (partition): synth_cells=35458 cell_area_um2=5900.8 wire_length_um=2.0718e+05
            power_mw=56.908 setup_slack_ns=0.018546 hold_slack_ns=0.009963
            bench_loop_latency_p18=11
   figures (top): bench_symbols_per_cycle=144 synth_cells=13357 die_area_um2=1.1327e+05
            cell_area_um2=3672.1 power_mw=489.16 setup_slack_ns=0.013576 hold_slack_ns=0.00823
   failed steps: none
   25 passed, 0 failed, 0 listed misses   (own steps)

``record`` is not applicable in a run that writes the figures. The command wrote them to
``runs/signoff.csv``. The final netlists are ``1d478f7d0804`` (partition) and ``e062d068bd88``
(top).

Coverage and mutants, by the design's own bench:

.. code-block:: text

   partition  lines 99.1%, branches 97.9%; mutants all 93.3%, control 80.0%
              survivors: 1 (all), rtl/prx_rs_counter.sv:58, a constant bit of the shift;
              93, 97, 100 and 108 (control), as in release 1.5
   top        lines 98.1%, branches 96.9%; mutants all 96.7%, control 95.0%
              survivors: 27 (all), EV_DROPS bit 27 stuck at 0; 107 (control), channel 0's
              event data gate reset stuck at 0

The survivors are release 1.5's under the same numbers. No better test was written for 97, 100 and 108 in this release.

Own steps
---------

.. code-block:: text

   channel-flow, top-flow  both levels to GDS; the partition's final check 17 passed,
                           utilization 67.0% of the core (target 66%); channels 8.478 um
   channel-equiv           partition netlist against the RTL: equivalent
   top-equiv               top netlist against the RTL: equivalent
   scan-sim                partition chains 4 x 1,242 flops, none inverting; all 36 chains of
                           the top, 32: 92, 33: 1,738, 34 and 35: 1,739 (34 and 35 inverting)
   channel-xcheck, top-xcheck   12 and 9 passed
   top-strip-sim           12 passed on the final netlists; top-strip-sim-test 3 passed
   channel-polarity-sim    12 passed on the final netlist; channel-polarity-sim-test 5 passed
   channel-loop-sim        46 passed on the final netlist, no listed miss;
                           channel-loop-sim-test 62 passed and 35 listed misses (runs that
                           also pass on release 1.2's, 1.3's or 1.4's sources)
   vt-share                prx_channel 8,569 of 40,459 SLVT (21.18%), prx_top 1,823 of 24,344
                           (7.49%); vt-share-test fails an all-SLVT copy, as it must
   top-bist-sim            BIST over 24 macros twice, the fault named in BIST_FAIL_MAP 10000,
                           test access; top-bist-sim-test passed
   views                   17 files, 12 read-back checks passed (partition func SS setup +13.2 ps,
                           top +15.8 ps on the hand-off SPEF; FF hold +10.2 and +8.0 ps)
   flat-timing             func SS: setup +18.3 ps, hold +25.3 ps; func FF: hold +8.2 ps
   ir-report               0.576%, 1.452%, 2.028% summed at 1.25 times peak power

The timing-loop bench's three new 3-tap runs passed on the partition's final netlist:

.. code-block:: text

   test=enables,flip=enable,enables=3,pattern=31,seed=21: PASS, enables locked 3 of 3,
        longest 4799 cycles ..., enables with errored symbols 0
   test=enables,flip=late,enables=6,pattern=31,seed=13: PASS, enables locked 6 of 6,
        longest 2748 cycles ..., enables with errored symbols 0
   test=pattern_loss,switches=5,seed=1: PASS, 5 switches, longest relock 36 cycles after the
        request (switch 1, offset=-5, bound 46), 0 over the bound

On release 1.5's sources ``channel-loop-sim-test`` caught all nine new runs.

The top's worst paths
---------------------

The top's worst setup path now runs from ``adc5_valid`` into ``u_channel_5/adc_valid`` with
+13.6 ps at SS, and ``adc3_valid`` and ``adc4_valid`` follow at +18.7 and +19.1 ps. These
margins rest on the setup time at ``adc_valid`` in the partition's slow Liberty view, which each
layout of the partition gives anew: release 1.5's layout gave 65.8 ps and +1.1 ps on
``adc2_valid``. The port budgets were not changed. The worst hold path at FF, +8.2 ps, is a scan path inside strip slice 4
(``u_slice_4.pipe_word[5]`` to ``u_slice_4.adc_delay[1]``, pin SI), timed in the func mode. The top
has 556 um2 less cell area than in release 1.5 (3,672 against 4,228 um2) after the flow's
repairs on the new partition views; that change was not studied further.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (*prx_signoff_12*)
     - Release 1.6
   * - Partition setup at SS, hold at FF
     - +17.3 ps, +9.2 ps
     - +18.5 ps, +10.0 ps
   * - Top setup at SS, hold at FF
     - +1.1 ps, +18.0 ps
     - +13.6 ps, +8.2 ps
   * - Flat setup at SS, hold at FF
     - +9.5 ps, +9.2 ps
     - +18.3 ps, +8.2 ps
   * - Partition cells synthesized, cell area, power
     - 35,238, 5,884.7 um2, 57.66 mW
     - 35,458, 5,900.8 um2, 56.91 mW
   * - Top cells synthesized, cell area, power, die
     - 13,333, 4,228 um2, 489.8 mW, 113,268 um2
     - 13,357, 3,672 um2, 489.2 mW, 113,268 um2
   * - Partition utilization
     - 66.8%
     - 67.0%
   * - IR at 1.25 times peak power
     - 0.575%, 1.457%, 2.032%
     - 0.576%, 1.452%, 2.028%
   * - SLVT share
     - 25.70%, 5.84%
     - 21.18%, 7.49%
   * - Mutants (all, control)
     - partition 28 and 16, top 29 and 19
     - partition 28 and 16, top 29 and 19
   * - Coverage (lines, branches)
     - partition 99.1% and 97.9%, top 98.1% and 96.9%
     - the same
   * - Timing-loop bench on the final netlist
     - 43 passed
     - 46 passed

Not run in this release: the eight-channel relock runs of the top, and the sweeps on the final
netlist. The sweeps of record *loop_gate* ran on the RTL only.
