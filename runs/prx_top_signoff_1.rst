prx_top sign-off 1: whole runs on the rebuilt partition
=======================================================

Both levels were built from an empty build folder at four threads (``make channel channel-route
channel-gds channel-views channel-routed-check``, then ``make top top-route top-gds``) on the RTL
of commit ``e4d1574``. The partition was signed off first (run record ``prx_channel-08``), then
the top, whole, with ``signoff run signoff/prx_top.toml -j 8 --record``.

Run 1, on the flow of commit ``9516da0``
----------------------------------------

SIGNOFF FAIL: 25 checks passed, and structure, slack and ir failed.

::

  FAIL  structure    6 of 7 items passed
          fail pending/drivers: nothing fails under the pending row prx_top:structure:drivers: remove the row
  FAIL  slack        32 of 37 items passed
          fail hold/func/FF: -0.008129 ns (at least 0), adc0_valid to u_channel_0/adc_valid; 5 of 11390 endpoints miss, by 0.01497 ns in all
          fail hold/func/TT: -0.000883 ns (at least 0), adc0_valid to u_channel_0/adc_valid; 1 of 11390 endpoints miss
          fail pending/setup/func/SS: nothing fails under the pending row prx_top:slack:setup/func/SS: remove the row
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.709 % (at most 1.6), 12 mV at u_channel_7 (773.209, 62.756)
          fail drop/VSS: 1.6074 % (at most 1.6), 11.3 mV at u_channel_0 (47.724, 61.901)

The two stale pending rows were removed. The hold misses are the ``adc_valid`` inputs of five
channels. Hold repair in the routing stage works on global routes, on which the clock reaches the
partitions' pins later than on the extracted wires, so these paths passed there (+0.8 ps at FF)
and failed once routed. The partition's model asks about 105 ps of hold at ``adc_valid`` at FF,
because the partition's own tree lies between its clock pin and the sample port's clock gate.
The paths had 47 to 60 ps of setup at SS, enough to pay for a hold buffer.

The IR figure puts each partition's whole current (60 mW each) into one point of its M6 pins at
its centre. The M6 strap through that point carried it to M7 crossings 8.64 um apart, and the
end partitions, which have the fewest bumps around them, read the most drop.

Fixes
-----

- The top's flow gained a post-route repair stage (``flow/top/final.tcl``, commit ``c524b3e``),
  which repairs on extracted parasitics with 10 ps of hold and setup margin, routes the changed
  nets again and then places fill. It put 3,243 hold buffers in and resized 1,718 cells, and left
  no router markers.
- The top's grid has a second set of M7 straps 2.16 um east of the first (commit ``bc3c2ab``), so
  each supply has two M7 straps in every 8.64 um. A first try put the straps in the partitions'
  own grid, which cut the strip's M7 straps at the partitions' edges and left the row of cells
  below the partitions fed from its ends (3.6% at ``hold4671``). The second set now belongs to
  the strip's grid and runs the full height of the die.
- A first try without the 60 mW per partition in the configuration counted only the partitions'
  Liberty power (7.6 mW for the whole top), so the line stays.

Run 2, on the flow of commit ``bc3c2ab``
----------------------------------------

SIGNOFF OPEN: 28 checks passed and only ``levels`` was open, with this line::

  OPEN  levels       0 of 1 items passed
          fail prx_channel: no run of its own has judged this GDS; see 'signoff help levels'

The new make variable for the repair hook changed the partition's synthesis inputs, so the
partition was synthesized and laid out again. Its routed DEF came out byte for byte the same, but
its GDS carried a new date and no longer matched the one that the partition's run had judged.
Both GDS writers now leave time stamps out (commit ``7704e19``), and two writes of the same
layout give the same bytes. The partition was then signed off again and the top after it.

Results
-------

=====================================  ==================  ==================
Figure (sign-off)                      Run 1 (9516da0)     Run 2 (bc3c2ab)
=====================================  ==================  ==================
Setup slack, func, SS                  +25.6 ps            +10.6 ps
Hold slack, func, FF                   -8.1 ps             +7.2 ps
Static IR drop, VDD / VSS              1.71% / 1.61%       1.07% / 1.13%
Power, peak workload                   487 mW              489 mW
Clock skew, top registers              19.2 ps             26.2 ps
Router DRC markers                     0                   0
Mutants caught, all / control          27 of 30, 15 of 20  27 of 30, 15 of 20
Coverage, lines / branches             99.1% / 97.2%       99.1% / 97.2%
=====================================  ==================  ==================

Run 3, on the flow of commit ``7704e19``
----------------------------------------

The partition was signed off again on its time-stamp-free GDS (SIGNOFF OPEN, the same 24 checks
passed with the same figures as run 08), and then the top. The top's layout and figures are those
of run 2. SIGNOFF OPEN: 28 checks passed, and ``levels`` is open on the partition's verdict alone::

  OPEN  levels       0 of 1 items passed
          fail prx_channel: build/signoff/prx_channel/report.json says OPEN [open: the partition's whole run is not PASS while its ssc_down and ppm_up runs fail (listed at its level)]
  SIGNOFF OPEN prx_top (not signed off): 28 passed; open: levels

Both runs wrote their figures to ``runs/signoff.csv`` (the sign-off command's ``--record``). The
mutant check passes with survivors 4, 10, 29, 93, 99, 100, 101 and 103, of the kinds that the
run record ``mutants`` lists with the tests they want.

Own checks on the final netlists
--------------------------------

Run 4, with the relock bench run
--------------------------------

The top's bench gained the run ``relock`` (commit ``81a925f``, run record ``mutants``), and the
top was signed off whole again on the same layout. SIGNOFF OPEN: 28 checks passed, ``levels`` is
open as in run 3, the bench passed 15 of 15 items and gatesim 22 of 22, and the mutant check
caught 27 of 30 over all modules and 18 of 20 in control logic (15 of 20 in run 3). Survivors 4,
10, 29, 99 and 101 remain. The recorded figures did not move.

On the layouts of runs 2 and 3, the project's own checks passed: scan shift through all 4 partition
chains and all 36 top chains (``make channel-scan-sim top-scan-sim``), the four-state reset check
at both levels (``make channel-xcheck top-xcheck``), and equivalence of both routed netlists to
the RTL (``make channel-equiv top-equiv``). Flat timing and IR at 1.25 times peak power have their
own records (``flat_timing`` and ``ir_report``).

Not checked
-----------

The partition's power and IR at the top are estimates on 60 mW per copy, drawn into one point of
each partition. Paths inside the partitions are timed at this level through their Liberty views
only; the flat run covers them.
