Release 1.0
===========

Release 1.0 is commit ``7074ac5``. Both levels were judged there with the sign-off command's
release bars (``signoff run signoff/prx_channel.toml --release`` and then
``signoff run signoff/prx_top.toml --release``, seven jobs each) on the layouts of the release
run ``prx_signoff_2``: the clean build of ``8ac344b``, whose flow, RTL, constraints and
sign-off configurations equal ``7074ac5``'s. The layouts were rebuilt once in between at 8
threads, and the final netlists' checksums equal the ones the release run's BIST record gives
(top ``680551e6...``, partition ``30d3e67a...``). The release runs compared the locked limits
against the specification's copy and every figure against ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

From the sign-off reports of the release run (record ``prx_signoff_2``, ``runs/signoff.csv``):

* Partition: setup +23.8 ps at SS, hold +10.4 ps at FF, 66.7% utilization at the frozen
  outline of 11,747 um2, 56.3 mW at the peak workload, 0.46% static IR drop, 35,477 cells,
  mutants 29 of 30 (19 of 20 in control), coverage 100% of lines and 99.1% of branches.
* Top: setup +25.0 ps at SS, hold +18.1 ps at FF, die 125,459 um2, 486.8 mW (partitions at
  60 mW each), 1.13% static IR drop, mutants 30 of 30 (18 of 20 in control), coverage 99.0%
  of lines and 97.4% of branches.
* Flat timing across both levels: setup +23.3 ps at SS, hold +9.7 ps at FF (record
  ``flat_timing``). IR at 1.25 times peak power: 0.575%, 1.413%, 1.988% summed (record
  ``ir_report``).
* Scan shift through all 36 chains, BIST over all 24 macros with both backgrounds, a named
  SRAM fault, the ``test_mode`` reset bypass, equivalence at both levels, and the hand-off
  views read back by a timer: all passed in the release run. The four-state checks passed on
  the same netlists after their bench fix (``ae07fa0``).

What was not run
----------------

* ``make signoff`` was not repeated from a clean checkout after ``ae07fa0``, which changed only
  the four-state benches; the release bars above cover every sign-off check at ``7074ac5``.
* No gate-level simulation with timing: the benches run on the netlists without delays, and
  timing rests on the static checks.
* The SRAM macros have typical-corner views only, so every figure that rests on them is an
  estimate, as the sign-off reports note.
* The top's SLVT share (6.3%) was counted by hand from the final netlist.
* No silicon: every figure is from simulation and static analysis of the layouts.

Listed weaknesses
-----------------

See the README's list: the phase command register placed 90 um from its pins, the loop gains
for a spread source chosen on one stream, and the surviving mutants with their reasons
(``runs/mutants.rst``).
