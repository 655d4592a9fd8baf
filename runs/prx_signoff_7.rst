prx_signoff 7: release run of the strip of slices at 395fb4a
============================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``395fb4a`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-25 from 07:07 to 07:53 (46 minutes). Against *prx_signoff_6* (``37693df``) each reset
synchronizer's test bypass in the top is one kept kit cell, ``AO22x1_ASAP7_75t_L``, with its own
simulation model in the RTL benches' file lists (commit ``5ec2a70``), the sign-off
configuration has no ``other`` crossing entry, and the four-state check's RTL items read that
model (commit ``395fb4a``). The partition's sources are unchanged, and its final netlist is the
same file as in release 1.0 (``30d3e67ac72c``).

An earlier run of ``5ec2a70``, from 06:00 to 06:54, gave the same sign-off verdicts, and one own
step, ``top-xcheck``, failed: its RTL items did not elaborate without the new cell's model.
Commit ``395fb4a`` adds it, and this run repeats the whole.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN prx_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals;
                not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=13408 die_area_um2=1.1327e+05 cell_area_um2=4134.7 wire_length_um=2.3629e+05
            power_mw=489.46 setup_slack_ns=0.009021 hold_slack_ns=0.018397
   22 passed, 0 failed, 0 listed misses   (own steps)

The top stays open on the locked ``workload`` run alone, as in *prx_signoff_3* to *_6*: the run
fails on RTL and on both netlists (record *workload_cause*), and the coverage, mutant and
symbols-per-cycle checks follow from it. Every other run of the locked bench passed. The
``crossings`` check passed with 9 of 9 items and no ``other`` entry. The command recorded the
top's new figures in ``runs/signoff.csv``.

Own steps
---------

.. code-block:: text

   top-passing-runs   mutants: 29 of 30 caught (27 by the locked bench alone), control 18 of 20 and
                      1 equivalent; coverage lines 99.0%, branches 97.7% (configuration without
                      workload and line_polarity)
   top-strip-sim      10 passed, 0 failed, 1 listed miss (line_polarity)
   top-strip-sim-test 3 passed (each bad input fails its run)
   top-xcheck         9 passed (RTL from five start states, netlists from four)
   flat-timing        func SS: setup +15.9 ps, hold +27.8 ps; func FF: hold +10.4 ps;
                      shift SS and FF: setup +336.2 and +454.7 ps, hold +27.8 and +10.4 ps
   ir-report          partition 0.575%, top 1.453%, sum 2.027% at 1.25 times peak power
   vt-share           partition 22.79% (9,172 of 40,242), top 5.61% (1,685 of 30,058)
   equivalence, scan shift (36 of 36 chains), the channel's four-state check, BIST over 24 of 24
   macros with the fault named, the views and their read-back: passed

The strip bench's ``line_polarity`` fails as listed, on RTL and on the final netlists. The three
surviving top mutants are those of *prx_signoff_6*: bit 27 of ``EV_DROPS`` (number 26 in this
draw) and bit 26 of channel 2's empty-cycle counter (110), out of a short run's reach, and the
event gate's reset in channel 0 (104), which by reading of the RTL cannot be seen at the ports.

Before and after
----------------

Release 1.0's figures are those of record *prx_signoff_2*; *prx_signoff_6* is the previous
release-1.1 run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - prx_signoff_6
     - This run
   * - Strip height
     - 97 rows, 26.19 um
     - 42 rows, 11.34 um
     - 42 rows, 11.34 um
   * - Die
     - 820.96 x 152.82 um, 125,459 um2
     - 820.96 x 137.97 um, 113,268 um2
     - 820.96 x 137.97 um, 113,268 um2 (-9.7%)
   * - Top cells, synthesized
     - 10,616
     - 13,415
     - 13,408
   * - Top logic cells in the final layout (taps and fill excluded)
     - 23,534
     - 29,321
     - 30,058 (the SLVT script's count of logic cells)
   * - Top cell area, routed
     - 3,811 um2
     - 4,069 um2
     - 4,135 um2
   * - Top wirelength
     - 250,989 um
     - 243,048 um
     - 236,286 um
   * - Top power (partitions at 60 mW each)
     - 486.8 mW (workload run)
     - 489.2 mW (stamps run)
     - 489.5 mW (stamps run, since workload fails)
   * - IR at 1.25 times peak power, partition / top / sum
     - 0.575% / 1.413% / 1.988%
     - 0.575% / 1.453% / 2.027%
     - 0.575% / 1.453% / 2.027%
   * - Partition setup (SS) / hold (FF)
     - +23.8 / +10.4 ps
     - +23.8 / +10.4 ps
     - +23.8 / +10.4 ps (same layout)
   * - Top setup (SS) / hold (FF)
     - +25.0 / +18.1 ps
     - +14.5 / +7.7 ps
     - +9.0 / +18.4 ps
   * - Flat timing, setup at SS / hold at FF
     - +23.3 / +9.7 ps
     - +16.6 / +5.6 ps
     - +15.9 / +10.4 ps
   * - SLVT share, top
     - 7.30%
     - 5.28%
     - 5.61%

The top's tightest setup path is the input ``adc4_valid`` into partition 4's ``adc_valid`` pin
(+9.0 ps at SS), within its input budget; its tightest hold path is a scan hop between two FIFO
words (+18.4 ps at FF). The layout pictures ``runs/prx_top_placed.png`` and
``runs/prx_top_routed.png`` were drawn from this run's placed and routed top.

Not run: ``signoff run --release``, since the top has open items.
