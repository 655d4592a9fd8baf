prx_signoff 5: release run of the strip of slices at 4e1b280
============================================================

``make signoff RECORD=--record`` ran on a clean clone of commit ``4e1b280`` with an empty build
folder and an empty HOME, beside the specification's folder so that the lock was compared, on
2026-12-24 from 17:40 to 18:41. Against *prx_signoff_4* (``1cc3b77``) the sources add the strip
bench's ``adapting_lines`` run and its bad-input case; RTL, constraints and layout scripts are
unchanged.

.. code-block:: text

   SIGNOFF PASS prx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN prx_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals;
                not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=13404 die_area_um2=1.1327e+05 cell_area_um2=4156.8 wire_length_um=2.3656e+05
            power_mw=489.19 setup_slack_ns=0.003773 hold_slack_ns=0.015581
   22 passed, 0 failed, 0 listed misses   (own steps)

The top stays open on the locked ``workload`` run alone, as in *prx_signoff_3* and
*prx_signoff_4*. The command's record left ``runs/signoff.csv`` unchanged, and the final
netlists are the same files (top ``3504036fa8ab``, partition ``30d3e67ac72c``).

Own steps that changed against *prx_signoff_4*:

.. code-block:: text

   top-passing-runs   mutants: 29 of 30 caught (the locked bench alone 26, 86.7%), control 18 of 20
                      and 1 equivalent (90.0%); coverage lines 99.0%, branches 97.8%
   top-strip-sim      9 passed, 0 failed, 1 listed miss (reg_reset_short); adapting_lines 11,587 cycles
   top-strip-sim-test adapting_lines fails on the copy with every LMS update held, as it must

The three mutants left are bit 27 of ``EV_DROPS`` and bit 26 of channel 2's empty-cycle counter,
which a short run cannot reach, and the event gate's reset in channel 0, which by reading of the
RTL cannot be seen at the ports (the same mutant, numbered 102 there, in *Mutant analysis*). The other own steps
gave the figures of *prx_signoff_4*: equivalence of both levels, 36 of 36 chains, the four-state
checks, BIST over 24 of 24 macros, the views, flat timing (+9.0 ps setup at SS, +10.4 ps hold at
FF), IR at 1.25 times peak power (0.575%, 1.452%, sum 2.027%) and SLVT (22.79%, 4.22%).

Not run: ``signoff run --release``, since the top has open items.
