prx_signoff 9: release run of release 1.2, the line polarity ECO, at d1ee3b8
============================================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``d1ee3b8`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-25 from 16:23 to 17:14 (50 minutes at 8 threads, the first 25 beside a CI rehearsal of
the same commit at lower priority). It built release 1.1's partition and top from synthesis to
GDS, checked their final netlists against release 1.1's bit for bit, applied the ECO (patched
copy, synthesis, patch, ECO layout from release 1.1's routed partition, fill, SPEF, GDS, views,
the top's GDS with the new partition), and signed off the ECO configurations
``signoff/prx_channel_eco.toml`` and ``signoff/prx_top_eco.toml``.

.. code-block:: text

   SIGNOFF PASS prx_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prx_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures (partition): synth_cells=35696 cell_area_um2=5892.1 wire_length_um=2.0061e+05
            power_mw=56.317 setup_slack_ns=0.012025 hold_slack_ns=0.01048
            cells_added=59 cells_removed=17 cells_moved=0 nets_rerouted=192
   figures (top): bench_symbols_per_cycle=144 synth_cells=13415 die_area_um2=1.1327e+05
            power_mw=489.6 setup_slack_ns=0.016224 hold_slack_ns=0.010208
            cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=0
   24 passed, 0 failed, 0 listed misses   (own steps)

``record`` is not applicable in a run that writes the figures. The command wrote them to
``runs/signoff.csv``, committed in ``b9ab0af``, where ``signoff run --release`` then compared them
on the same build (record *Release 1.2*). The ECO partition's final netlist is ``4ec224d41531``,
the same as the development build's, and release 1.1's netlists came out as ``759970b9c6a4``
and ``a3dc68643f8d``.

Own steps
---------

.. code-block:: text

   release-1.1-netlists   both final netlists equal release 1.1's (record prx_signoff_8)
   channel-equiv          ECO netlist against the patched RTL: equivalent; eco-equiv-test fails
                          it against release 1.1's RTL, as it must
   scan-sim               partition chains 1,230, 1,230, 1,231 (inverting) and 1,230; all 36
                          chains of the top with the ECO's partition
   channel-polarity-sim   12 passed on the ECO's final netlist; eco-bench-test 10 passed (each
                          new run fails on release 1.1's RTL, and on a copy whose bit resets to 1)
   top-strip-sim          12 passed, invert_reset_sweep among them
   top-xcheck             9 passed; channel-xcheck passed
   vt-share               prx_channel 8,717 of 40,363 SLVT (21.60%), prx_top 1,996 of 30,217 (6.61%)
   top-bist-sim           BIST over 24 macros, the fault named in BIST_FAIL_MAP 10000, test access
   views                  17 files, 12 read-back checks passed
   flat-timing            func SS: setup +11.5 ps, hold +21.4 ps; func FF: hold +7.2 ps
   ir-report              0.759%, 1.453%, 2.212% summed at 1.25 times peak power

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (*prx_signoff_8*)
     - Release 1.2
   * - Partition setup at SS, hold at FF
     - +11.3 ps, +10.2 ps
     - +12.0 ps, +10.5 ps
   * - Top setup at SS, hold at FF
     - +15.9 ps, +10.2 ps
     - +16.2 ps, +10.2 ps
   * - Flat setup at SS, hold at FF
     - +10.8 ps, +7.3 ps
     - +11.5 ps, +7.2 ps
   * - Partition cells synthesized, power
     - 35,507, 56.27 mW
     - 35,696 (the patched copy), 56.32 mW
   * - Top power, die
     - 489.6 mW, 113,268 um2
     - 489.6 mW, 113,268 um2
   * - IR at 1.25 times peak power
     - 0.759%, 1.453%, 2.212%
     - 0.759%, 1.453%, 2.212%
   * - SLVT share
     - 21.61%, 6.61%
     - 21.60%, 6.61%
   * - Mutants caught (all, control)
     - partition 29, 19; top 29, 18
     - partition 29, 19; top 29, 18
   * - Coverage, lines and branches
     - partition 100%, 99.1%; top 99.0%, 97.8%
     - partition 100%, 99.1%; top 99.0%, 97.8%

The partition's synthesized count is that of the patched copy, whose whole netlist differs from
release 1.1's. The layout keeps release 1.1's cells and adds 59. The top's power counts each
partition at the specification's 60 mW, so it does not move, and the partition's own IR figure
moved by less than the rounding. The flat hold margin of +7.2 ps is at FF inside a partition, as
in release 1.1.

Mutants
-------

The partition's survivors are release 1.1's mutants 1 and 94. The all-zero mutant of the
ECO's first draw (``received[28]`` stuck at 0), which survived in record *prx_channel_eco_1*, is
caught by the polarity bench's ``near_zero`` run. The top's survivors are release 1.1's 26, 104
and 110, for the reasons in ``runs/mutants.rst``.

Not run
-------

``signoff run --release`` is in the release note. The release 1.0 test command was not run
again in this session.
