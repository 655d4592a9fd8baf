prx_signoff 12: release run of release 1.5, the calibrated detector target, at 46413ae
=====================================================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``46413ae`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-26 from 15:53 to 16:50 (57 minutes at 8 threads). It built the partition and the top
from synthesis to GDS and views, signed off ``signoff/prx_channel.toml`` and
``signoff/prx_top.toml``, and ran the project's own steps on the final netlists. An earlier
start of the same run on the same commit was cut off by a restart of the machine during its own
steps; its sign-off figures were the same as this run's.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (partition): synth_cells=35238 cell_area_um2=5884.7 wire_length_um=1.9856e+05
            power_mw=57.661 setup_slack_ns=0.017318 hold_slack_ns=0.00922
            bench_loop_latency_p18=11
   figures (top): bench_symbols_per_cycle=144 synth_cells=13333 die_area_um2=1.1327e+05
            cell_area_um2=4228.3 power_mw=489.84 setup_slack_ns=0.001103 hold_slack_ns=0.017975
   failed steps: none
   25 passed, 0 failed, 0 listed misses   (own steps)

``record`` is not applicable in a run that writes the figures. The command wrote them to
``runs/signoff.csv``. The final netlists are ``acf9ccc3672d`` (partition) and ``58b34885e909``
(top).

Coverage and mutants, by the design's own bench:

.. code-block:: text

   partition  lines 99.1%, branches 97.9%; mutants all 93.3%, control 80.0%
              survivors: 1 (all), rtl/prx_rs_counter.sv:58, a constant bit of the shift;
              93 (control), rtl/prx_prbs_checker.sv:205, locked inverted in lost_cycle;
              97 (control), rtl/prx_prbs_checker.sv:211, pending inverted in the lock gate's
              enable; 100 (control), rtl/prx_adc_command.sv:118, hold inverted as the
              condition of the hold age's count; 108 (control), rtl/prx_adc_command.sv:95,
              '!hold' stuck at 1 in the slot
   top        lines 98.1%, branches 96.9%; mutants all 96.7%, control 95.0%
              survivors: 27 (all), EV_DROPS bit 27 stuck at 0; 107 (control), channel 0's
              event data gate reset stuck at 0

The survivors are release 1.4's, and 108 is release 1.4's 107 under a new number, since the
draw follows the RTL. Survivor 93 is caught by the timing-loop bench's ``pattern_write`` run
(record *prx_signoff_11*), which the command's mutant count does not read. No better test was
written for 97, 100 and 108 in this release.

Own steps
---------

.. code-block:: text

   channel-flow, top-flow  both levels to GDS; the partition's floorplan check 17 passed,
                           utilization 66.8% of the core at the final check (66.5% with the
                           tree allowance at the floorplan)
   channel-equiv           partition netlist against the RTL: equivalent
   top-equiv               top netlist against the RTL: equivalent
   scan-sim                partition chains 1,241, 1,242, 1,242 and 1,242 flops (chain 0 inverting);
                           all 36 chains of the top, 32: 92, 33: 1,738, 34 and 35: 1,739 (34
                           and 35 inverting)
   channel-xcheck, top-xcheck   12 and 9 passed
   top-strip-sim           12 passed on the final netlists; top-strip-sim-test 3 passed
   channel-polarity-sim    12 passed on the final netlist; channel-polarity-sim-test 5 passed
   channel-loop-sim        43 passed on the final netlist, no listed miss;
                           channel-loop-sim-test 53 passed and 35 listed misses (runs that
                           also pass on release 1.2's, 1.3's or 1.4's sources)
   vt-share                prx_channel 10,345 of 40,257 SLVT (25.70%), prx_top 1,805 of 30,914
                           (5.84%); vt-share-test fails an all-SLVT copy, as it must
   top-bist-sim            BIST over 24 macros twice, the fault named in BIST_FAIL_MAP 10000,
                           test access; top-bist-sim-test passed
   views                   17 files, 12 read-back checks passed (partition func SS setup +11.2 ps,
                           top +4.4 ps on the hand-off SPEF; FF hold +9.4 and +18.7 ps)
   flat-timing             func SS: setup +9.5 ps, hold +28.5 ps; func FF: hold +9.2 ps
   ir-report               0.575%, 1.457%, 2.032% summed at 1.25 times peak power

The timing-loop bench's new 3-tap runs passed on the partition's final netlist: 18 runs of
the reference line at 8 to 9 LSB and of the line of review case 2, 16 of them with the symbol
centres off the ADC's command grid, ``pattern_change`` on two seeds (relock 35 cycles after the
request), and the two runs of the line of review case 2 that release 1.4 listed as misses. On
release 1.4's sources ``channel-loop-sim-test`` caught 14 of the 18 and both ``pattern_change``
runs. The other four are lines that release 1.4 decides without error, which must stay so. The
7-tap runs need a partition with seven taps and run on the RTL only.

The top's worst setup path
--------------------------

The top's setup slack fell from +17.9 ps in release 1.4 to +1.1 ps. The worst path runs from the
input port ``adc2_valid``, with its budget of 300 ps after the clock, through one buffer to
``u_channel_2/adc_valid``, where the partition's slow Liberty view now gives a setup time of
65.8 ps:

.. code-block:: text

   0.3000    0.7545 v input external delay
   0.0305    0.7859 v input1640/Y (BUFx4_ASAP7_75t_L)
   0.0001    0.7860 v u_channel_2/adc_valid (prx_channel)
  -0.0658    0.7871   library setup time
             0.0011   slack (MET)

Timed flat through the partition's netlist and SPEF, the worst setup path of the whole block
has +9.5 ps at SS (``make flat-timing``), so this interface has at least that. The view's setup
time covers every path from the pin inside the partition. The margin at the top is thin, and the
top's port budgets were not changed in this release.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (*prx_signoff_11*)
     - Release 1.5
   * - Partition setup at SS, hold at FF
     - +20.8 ps, +9.8 ps
     - +17.3 ps, +9.2 ps
   * - Top setup at SS, hold at FF
     - +17.9 ps, +6.0 ps
     - +1.1 ps, +18.0 ps
   * - Flat setup at SS, hold at FF
     - +12.3 ps, +6.0 ps
     - +9.5 ps, +9.2 ps
   * - Partition cells synthesized, cell area, power
     - 35,347, 5,840.9 um2, 56.02 mW
     - 35,238, 5,884.7 um2, 57.66 mW
   * - Top cells synthesized, power, die
     - 13,349, 489.6 mW, 113,268 um2
     - 13,333, 489.8 mW, 113,268 um2
   * - IR at 1.25 times peak power
     - 0.575%, 1.453%, 2.028%
     - 0.575%, 1.457%, 2.032%
   * - SLVT share
     - 22.61%, 8.05%
     - 25.70%, 5.84%
   * - Mutants (all, control)
     - partition 28 and 16, top 29 and 19
     - partition 28 and 16, top 29 and 19
   * - Coverage (lines, branches)
     - partition 99.1% and 97.9%, top 98.4% and 97.3%
     - partition 99.1% and 97.9%, top 98.1% and 96.9%
   * - Timing-loop bench on the final netlist
     - 21 passed, 2 listed misses
     - 43 passed, no listed miss
