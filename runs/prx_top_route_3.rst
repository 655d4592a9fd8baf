prx_top route 3: setup reserve in hold repair
=============================================

Route 2 missed setup at SS on one sample input, by the sign-off command's timing::

  fail setup/func/SS: -0.009667 ns (at least 0), adc7_valid to u_channel_7/adc_valid

The partition and the top were rebuilt from commit ``0afa993`` (``make top top-route top-gds``,
four threads for every stage, routing included). The routed top DEF came out byte for byte equal
to route 2's, which was routed on eight threads. Both levels were then checked by
``signoff run --only placement,macros,grid,routing,slack`` on a copy of the configuration that
points at the rebuilt files.

Cause
-----

The sample is launched 300 ps after the mean clock arrival at the top's registers and reaches
``u_channel_7/adc_valid`` through its port buffer and two hold buffers (``hold9416``, ``hold9417``,
BUFx4), which cost 61 ps at SS. The partition's model asks a lot of this pin in both directions.
``adc_valid`` enables the clock gate of the sample port register, and that gate is clocked ahead of
the flops, so its setup at the pin is +25 ps at SS where the data pins have -91 ps. Its hold at the
pin is 73 to 83 ps at FF, because the partition's own tree, about 120 ps at FF, lies between its
clock pin and the flop. At sign-off, without the hold buffers, the input has about 50 ps of setup
at SS and 13 to 29 ps of hold at FF, depending on the channel.

The hold buffers were put in by the hold repair of the routing stage, which works on global routes.
There the clock reaches the partitions' pins 30 to 50 ps later than on the extracted routes, while
the registers in the middle of the strip, which the input delay counts from, come only about 15 ps
later. Hold into the partitions therefore reads too pessimistic and their setup too optimistic.
Channel 7, at the east end of the row, has the latest clock pin of the eight. It read 180 ps at FF
on global routes against 146 ps extracted, and ``adc7_valid`` read -4 ps of
hold where sign-off finds +17 ps without the buffers. The repair, aiming at 10 ps, buffered it with
no setup reserve, and ``adc_valid`` alone had too little setup to pay for it. The pins are not the
cause: each ``adc`` pin sits on the die edge under its partition pin, and the net from port buffer
to partition pin is about 2 um long in every channel.

Fix
---

Both hold repairs of the top (clock tree and routing stages) now run with a setup margin of 40 ps
(``TOP_HOLD_SETUP_MARGIN``), so a hold buffer goes in only where the path keeps that much setup
on the stage's own parasitics. A margin of 20 ps was tried first. It left two smaller buffers on
``adc7_valid`` and gave +21.0 ps of setup and +6.2 ps of hold at sign-off. At 40 ps the sample
inputs keep one hold buffer in all (on ``adc7_valid``), and the worst setup path is no longer a
sample input but ``ev_ready``. The detailed router's thread count is pinned at four, which did not
change the route.

Results
-------

===========================  ===================  ===================
Figure (sign-off)            Route 2 (0afa993)    Route 3 (606a3a4)
===========================  ===================  ===================
Setup slack, func, SS        -9.7 ps              +24.8 ps
Setup slack, func, TT        +102.7 ps            +108.4 ps
Hold slack, func, SS         +22.2 ps             +21.9 ps
Hold slack, func, FF         +7.5 ps              +7.0 ps
Setup slack, shift, SS       +343.7 ps            +342.8 ps
Hold slack, shift, FF        +7.5 ps              +7.0 ps
Worst setup endpoint         adc7_valid           ev_ready
``adc7_valid`` setup, SS     -9.7 ps              +33.5 ps
Hold buffers in the top      6,029                6,012
Top cell area                3,403 um2            3,417 um2
Router DRC markers           0                    0
===========================  ===================  ===================

Hold buffers on ``adc0_valid`` to ``adc7_valid``, and the slacks of those inputs from a timing
session of our own on sign-off's SPEF and constraints (within 2 ps of sign-off's own figures):

=======  =================  =================  ==============  ==============
Channel  Buffers, route 2   Buffers, route 3   Setup SS (2/3)  Hold FF (2/3)
=======  =================  =================  ==============  ==============
0        1 (BUFx2)          0                  34.0 / 50.2     22.9 / 16.3
1        0                  0                  57.1 / 49.4     16.6 / 22.8
2        0                  0                  45.4 / 44.4     21.1 / 22.3
3        0                  0                  42.4 / 46.9     36.5 / 35.2
4        0                  0                  55.0 / 60.2     17.2 / 14.4
5        1 (BUFx4)          0                  12.7 / 41.5     40.5 / 26.1
6        1 (BUFx2)          0                  17.2 / 34.2     39.6 / 32.4
7        2 (BUFx4)          1 (BUFx2)          -8.0 / 35.2     44.4 / 23.2
=======  =================  =================  ==============  ==============

Placement, macros, grid and routing passed, and every mode and corner met setup and hold. The
slack check still ends as failed on one item, because the pending row for this miss now has
nothing under it and must be removed.

Not checked
-----------

No whole sign-off run was made on this layout, so DRC, LVS, antennas, IR drop, the benches and the
other checks stand as in route 2. Flat timing across both levels was not run. The global-route
estimate of the clock was not mended, so it still misjudges hold and setup into the partitions
by 20 to 35 ps; the reserve only keeps hold repair from acting on it where setup is short.
