Release 1.1
===========

Release 1.1 makes the top smaller with the same function and corrects the partition's timing
loop on inverted lines. The strip along the top's north edge is a row of eight channel slices
joined to a centre block by trunks, and the die is 820.96 um by 137.97 um (113,268 um2, against
125,459 um2 in release 1.0). The partition is revised in one unit, ``prx_lms``: the
Mueller-Muller detector tap takes FFE tap 2 with the main tap's sign before halving it
(*Eeklo-PRX specification*, Mueller-Muller detector and Line polarity). Its outline, floorplan,
pins, grid and memories are release 1.0's.

Release 1.1 is commit ``46c1ded``. ``make signoff RECORD=--record`` on a clean clone of
``5657f37`` built both levels from synthesis to GDS and passed (record *prx_signoff_8*). The
three commits after it add a line of ``tools/README.rst`` (``9c0c891``), the figures that the run
recorded with its layout pictures (``13fdb3a``) and the mutant record (``46c1ded``), so the
sources, scripts, constraints and sign-off configurations of the release are those of
``5657f37``. On that run's build the release bars
were then run at ``46c1ded``, first on the partition and then on the top, seven jobs each,
with the locked limits compared against the specification's copy and every figure against
``runs/signoff.csv``. The lines below are excerpts of their output:

.. code-block:: text

   signoff run signoff/prx_channel.toml --release -j 7     (2026-12-25, 10:57 to 11:08)
   PASS  lock         3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/prx_top.toml --release -j 7         (2026-12-25, 11:08 to 11:44)
   PASS  lock         3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

From record *prx_signoff_8* (the command's reports and the project's own steps):

* Partition: setup +11.3 ps at SS, hold +10.2 ps at FF, 35,507 cells synthesized, 56.3 mW at
  the peak workload, 66.8% utilization at the frozen outline, mutants 29 of 30 (19 of 20 in
  control), coverage 100% of lines and 99.1% of branches.
* Top: setup +15.9 ps at SS, hold +10.2 ps at FF, die 113,268 um2 within the goal of
  113,300 um2, 489.6 mW from the locked ``workload`` run (partitions at 60 mW each), 144
  symbols per cycle, mutants 29 of 30 (18 of 20 in control), coverage 99.0% of lines and 97.8%
  of branches.
* Flat timing across both levels: setup +10.8 ps at SS, hold +7.3 ps at FF. IR at 1.25 times
  peak power: 0.759%, 1.453%, 2.212% summed. SLVT share: 21.61% and 6.61%.
* Every run of the locked benches, the strip bench and the polarity bench passed on RTL and on
  the final netlists. Scan shift through all 36 chains, BIST over all 24 macros with a fault
  named, the ``test_mode`` reset bypass, equivalence at both levels, the four-state checks and
  the hand-off views read back by a timer passed.

The record gives the before-and-after table against release 1.0 at both levels and the
partition's worst paths.

Release 1.0 erratum
-------------------

On an inverted line, as from a probe whose differential pair is swapped, release 1.0's timing
loop settles about 0.34 UI from the symbol centre, with taps -84 and 15 and ``h1`` 17 where an
upright twin has 68, -7 and 8. The line then counts errored symbols that the upright twin does
not, and a codeword with one natural error before its fourth injected one triggers one error
spacing (136 symbols) early. The cause is the detector tap, which followed tap 2 with the tap's
own sign, right only for a positive main tap (record *workload_cause*). Release 1.0's RTL fails
the locked ``workload`` run on 5 of 8 bench seeds for this reason. Release 1.1 corrects it, and
the polarity bench's runs fail on release 1.0's rule (``make channel-polarity-sim-test``).

Event words against release 1.0
-------------------------------

The strip changes no event. ``make workload-study`` at ``4e0abfd`` (record *workload_cause*,
output in ``runs/workload_study_summary.txt``; its benches' sources equal this release's) runs
a probe copy of the locked bench that places the stream start, the error injection and the
counting window at fixed cycles, at 16 injection offsets, on release 1.0 (``7074ac5``) and on
release 1.1, with the odd channels inverted. On the upright channels every event word of
release 1.1 equals release 1.0's at all 16 placements. On the inverted channels release 1.1
removes 36 early triggers and one extra trigger. Since release 1.0 samples those lines a third of
a UI off centre, their other stamps can move by up to one grid sample, and 17 words by one RS
symbol. At offset 0, channels 6 (upright) and 7 (inverted), with stamps in grid samples:

.. code-block:: text

   release 1.0 (7074ac5)                        release 1.1
   ch 6 cw 8 stamp 97684                        ch 6 cw 8 stamp 97684
   ch 7 cw 8 stamp 97685                        ch 7 cw 8 stamp 97684
   ch 7 cw 9 stamp 100269   early trigger       ch 6 cw 9 stamp 100404
   ch 6 cw 9 stamp 100404                       ch 7 cw 9 stamp 100404
   ch 6 cw 10 stamp 103125                      ch 6 cw 10 stamp 103125
   ch 7 cw 10 stamp 103125                      ch 7 cw 10 stamp 103125

Release 1.0 also numbers channel 1's codewords one higher at every placement, because its count
clear reaches the channel 36 cycles earlier than through release 1.1's trunks and a codeword ends
in between. The locked ``workload`` run passes on bench seeds 1 to 8 at release 1.1 (144 symbols
per cycle), against 3 of 8 at release 1.0.

What was not run
----------------

* ``make signoff`` was run at ``5657f37`` and not repeated at ``46c1ded``, since the commits in
  between change records and documents only.
* The workload study and the polarity bench's seeds other than 1 ran on the RTL only.
* No gate-level simulation with timing: the benches run on the netlists without delays, and
  timing rests on the static checks.
* The SRAM macros have typical-corner views only, so every figure that rests on them is an
  estimate, as the sign-off reports note.
* No silicon: every figure is from simulation and static analysis of the layouts.

History
-------

Five release runs of the strip before the revision (records *prx_signoff_3* to *_7*, commits
``0ee5403``, ``1cc3b77``, ``4e1b280``, ``37693df`` and ``395fb4a``) left the top open on the
locked ``workload`` run alone, while the partition was release 1.0's. Record *workload_cause*
traced that run's failure to the partition's fault above, and the partition revision was then
taken into this release.
