prx_signoff 8: release run of release 1.1 with the detector tap revision, at 5657f37
======================================================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``5657f37`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-25 from 10:05 to 10:55 (51 minutes at 8 threads, the first 17 beside the end of a
scratch run of ``cd1229a``). Against *prx_signoff_7* the partition is revised: the
Mueller-Muller detector tap takes FFE tap 2 with the main tap's sign and then halves it
(``4e0abfd``, *Eeklo-PRX specification*, Mueller-Muller detector). The partition's configuration
gains the polarity bench (``tests/prx_channel_polarity_tb.sv``, four runs), ``signoff/pending``
is empty, and the top's power and IR take their activity from the locked ``workload`` run again.
The outline, floorplan, pins, grid, memories and every other unit are release 1.0's.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (partition): synth_cells=35507 cell_area_um2=5886.2 wire_length_um=1.9979e+05
            power_mw=56.266 setup_slack_ns=0.011258 hold_slack_ns=0.010156
   figures (top): bench_symbols_per_cycle=144 synth_cells=13415 die_area_um2=1.1327e+05
            cell_area_um2=4158 wire_length_um=2.4154e+05 power_mw=489.6
            setup_slack_ns=0.015945 hold_slack_ns=0.010208
   23 passed, 0 failed, 0 listed misses   (own steps)

``record`` is not applicable in a run that writes the figures (``--record``). The command wrote
them to ``runs/signoff.csv``, committed in ``13fdb3a``, and ``signoff run --release`` then
compared them on the same build (record *Release 1.1*). The final netlists' checksums are
partition ``759970b9c6a4`` and top ``a3dc68643f8d``.

Own steps
---------

.. code-block:: text

   channel-polarity-sim        4 passed (ssc_inverted on PRBS31Q and PRBS13Q, polarity_change at a
                               constant rate and under SSC) on the partition's final netlist
   channel-polarity-sim-test   4 passed (each run fails on release 1.0's detector rule)
   top-strip-sim               11 passed, line_polarity among them; top-strip-sim-test 3 passed
   top-xcheck                  9 passed; channel-xcheck passed
   flat-timing                 func SS: setup +10.8 ps, hold +21.4 ps; func FF: hold +7.3 ps;
                               shift SS and FF: setup +236.8 and +404.4 ps
   ir-report                   partition 0.759%, top 1.453%, sum 2.212% at 1.25 times peak power
   vt-share                    partition 21.61% (8,715 of 40,321), top 6.61% (1,996 of 30,217)
   equivalence, scan shift (36 of 36 chains), BIST over 24 of 24 macros with the fault in
   channel 5 named, the test-mode reset bypass, the views and their read-back: passed

Worst paths of the partition
----------------------------

The revision took the detector tap's registers, release 1.0's two worst setup endpoints, out of
the partition's four worst. The new worst paths run into the detector's error signs, the even
history macro, the detector's ``mprev`` and an FFE output, none of which the change touches.
Their slack moved with the new placement, which the small change of netlist reshuffles (35,507
cells against 35,477). The flow's own report at SS after routing:

.. list-table::
   :header-rows: 1

   * - Release 1.0 (flow report of its partition, rebuilt in the workload study at ``eed6721``)
     - Release 1.1 (this run)
   * - ``u_dsp.u_lms.target_x3[8]`` +20.5 ps
     - ``u_dsp.u_mm.s7_error_sign[9]`` +10.4 ps
   * - ``u_dsp.u_lms.target_x9[9]`` +21.1 ps
     - ``u_hist_even.g_sram.u_sram.u_macro`` +11.0 ps
   * - ``u_dsp.u_lms.g_tap[0].delta[8]`` +22.5 ps
     - ``u_dsp.u_mm.mprev[11]`` +16.0 ps
   * - ``u_dsp.u_dfe_prefix.dprev[1]`` +24.4 ps
     - ``u_dsp.u_ffe.g_lane[2].u_lane.y[11]`` +16.4 ps

The sign-off command's worst setup path of release 1.1 runs from
``u_dsp.u_dfe_prefix.s6_decision[17]`` to ``u_dsp.u_mm.s7_error_sign[9]`` (+11.3 ps at SS), its
worst hold path from ``u_dsp.u_lms.g_broadcast[2].group_h1_x3[7]`` to a scan input of
``u_dsp.u_dfe_prefix.s6_y[125]`` (+10.2 ps at FF). At the top the worst setup path is the input
``adc2_skip`` into partition 2 (+15.9 ps at SS, within its budget) and the worst hold path
``ev_ready`` into the event FIFO's fill count (+10.2 ps at FF).

Before and after
----------------

Release 1.0's figures are those of record *prx_signoff_2*; *prx_signoff_7* is the last run of
release 1.1 before the revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - prx_signoff_7
     - Release 1.1 (this run)
   * - Partition cells, synthesized
     - 35,477
     - 35,477
     - 35,507
   * - Partition setup (SS) / hold (FF)
     - +23.8 / +10.4 ps
     - +23.8 / +10.4 ps
     - +11.3 / +10.2 ps
   * - Partition power, peak workload
     - 56.3 mW
     - 56.3 mW
     - 56.3 mW
   * - Strip height
     - 97 rows, 26.19 um
     - 42 rows, 11.34 um
     - 42 rows, 11.34 um
   * - Die
     - 820.96 x 152.82 um, 125,459 um2
     - 820.96 x 137.97 um, 113,268 um2
     - 820.96 x 137.97 um, 113,268 um2
   * - Top cells, synthesized
     - 10,616
     - 13,408
     - 13,415
   * - Top wirelength
     - 250,989 um
     - 236,286 um
     - 241,540 um
   * - Top power (partitions at 60 mW each)
     - 486.8 mW (workload run)
     - 489.5 mW (stamps run)
     - 489.6 mW (workload run)
   * - Top setup (SS) / hold (FF)
     - +25.0 / +18.1 ps
     - +9.0 / +18.4 ps
     - +15.9 / +10.2 ps
   * - IR at 1.25 times peak power, partition / top / sum
     - 0.575% / 1.413% / 1.988%
     - 0.575% / 1.453% / 2.027%
     - 0.759% / 1.453% / 2.212%
   * - Flat timing, setup at SS / hold at FF
     - +23.3 / +9.7 ps
     - +15.9 / +10.4 ps
     - +10.8 / +7.3 ps
   * - SLVT share, partition / top
     - 22.79% / 7.30%
     - 22.79% / 5.61%
     - 21.61% / 6.61%
   * - Symbols per cycle, locked ``workload`` run
     - 144
     - 108 (failed)
     - 144
   * - Mutants caught, partition / top (all)
     - 29 / 30 of 30
     - 29 / 29 of 30
     - 29 / 29 of 30

The partition's static drop rose from 0.46% to 0.61% at the workload's power (0.759% at 1.25
times), inside its 1% share; the activity of the partition's own workload run moved with the new
netlist, at the same 56.3 mW. Every target of release 1.0 holds at both levels, and the die
meets release 1.1's goal of 113,300 um2. The layout pictures ``runs/prx_channel_placed.png``,
``runs/prx_channel_routed.png``, ``runs/prx_top_placed.png`` and ``runs/prx_top_routed.png``
were drawn from this run's layouts.

Not run in this run: the workload study (record *workload_cause*, run at ``4e0abfd``, whose
sources equal this commit's for every bench it builds), the polarity bench's seeds other than 1
(by hand, records *workload_cause* and the design review), and gate-level simulation with
timing.
