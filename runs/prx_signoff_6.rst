prx_signoff 6: release run of the strip of slices at 37693df
============================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``37693df`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-25 from 03:01 to 04:07 (66 minutes, while a scratch run of the proposed partition
change shared the machine). Against *prx_signoff_5* (``4e1b280``) the top's RTL holds the
register crossing's ``clk`` half in reset until it sees the ``reg_clk`` half leave its own
(*Eeklo-PRX specification*, Resets), the sign-off configuration has that synchronizer's
crossing entry, and the strip bench adds ``line_polarity``. The partition's sources are
unchanged, and its final netlist is the same file as in release 1.0 (``30d3e67ac72c``).

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN prx_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals;
                not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=13415 die_area_um2=1.1327e+05 cell_area_um2=4069.1 wire_length_um=2.4305e+05
            power_mw=489.24 setup_slack_ns=0.01454 hold_slack_ns=0.007685
   22 passed, 0 failed, 0 listed misses   (own steps)

The top stays open on the locked ``workload`` run alone, as in *prx_signoff_3* to *_5*: the
run fails on RTL and on both netlists (record *workload_cause*), and the coverage, mutant and
symbols-per-cycle checks follow from it. Every other run of the locked bench passed, the three
``resets`` runs among them. The command recorded the top's new figures in ``runs/signoff.csv``.

Own steps
---------

.. code-block:: text

   top-passing-runs   mutants: 29 of 30 caught, control 18 of 20 and 1 equivalent; coverage lines
                      99.0%, branches 97.8% (configuration without workload and line_polarity)
   top-strip-sim      10 passed, 0 failed, 1 listed miss (line_polarity); reg_reset_short passes
   top-strip-sim-test 3 passed (each bad input fails its run)
   flat-timing        func SS: setup +16.6 ps, hold +13.5 ps; func FF: hold +5.6 ps;
                      shift SS and FF: setup +347.4 and +461.9 ps, hold +13.5 and +5.6 ps
   ir-report          partition 0.575%, top 1.453%, sum 2.027% at 1.25 times peak power
   vt-share           partition 22.79% (9,172 of 40,242), top 5.28% (1,549 of 29,321)
   equivalence, scan shift (36 of 36 chains), four-state checks, BIST over 24 of 24 macros with
   the fault named, the views and their read-back: passed

The strip bench's ``line_polarity`` fails as listed, on RTL and on the final netlists. The three
surviving top mutants are those of *prx_signoff_5*: bit 27 of ``EV_DROPS`` (number 27) and bit
26 of channel 2's empty-cycle counter (110), out of a short run's reach, and the event gate's
reset in channel 0 (104), which by reading of the RTL cannot be seen at the ports.

Before and after
----------------

Release 1.0's figures are those of record *prx_signoff_2*; *prx_signoff_5* is the previous
release-1.1 run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - prx_signoff_5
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
     - 13,404
     - 13,415
   * - Top logic cells in the final layout (taps and fill excluded)
     - 23,534
     - 30,363
     - 29,321 (the SLVT script's count of logic cells)
   * - Top cell area, routed
     - 3,811 um2
     - 4,157 um2
     - 4,069 um2
   * - Top wirelength
     - 250,989 um
     - 236,555 um
     - 243,048 um
   * - Top power (partitions at 60 mW each)
     - 486.8 mW (workload run)
     - 489.2 mW (stamps run)
     - 489.2 mW (stamps run, since workload fails)
   * - IR at 1.25 times peak power, partition / top / sum
     - 0.575% / 1.413% / 1.988%
     - 0.575% / 1.452% / 2.027%
     - 0.575% / 1.453% / 2.027%
   * - Partition setup (SS) / hold (FF)
     - +23.8 / +10.4 ps
     - +23.8 / +10.4 ps
     - +23.8 / +10.4 ps (same layout)
   * - Top setup (SS) / hold (FF)
     - +25.0 / +18.1 ps
     - +3.8 / +15.6 ps
     - +14.5 / +7.7 ps
   * - Flat timing, setup at SS / hold at FF
     - +23.3 / +9.7 ps
     - +9.0 / +10.4 ps
     - +16.6 / +5.6 ps
   * - SLVT share, top
     - 7.30%
     - 4.22%
     - 5.28%

The top's tightest setup path is ``ev_ready`` into the FIFO's read pointer (+14.5 ps), within
its input budget; its tightest hold path is a scan hop between two FIFO words (+7.7 ps at FF).
The layout pictures ``runs/prx_top_placed.png`` and ``runs/prx_top_routed.png`` were drawn
from this run's placed and routed top.

Not run: ``signoff run --release``, since the top has open items.
