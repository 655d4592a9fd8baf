prx_channel-07: M5 strap pitch for the SRAMs' static drop
=========================================================

Run 06 failed the partition's IR check at the error log. The partition was rebuilt from the RTL
of commit ``0afa993`` (``make channel channel-route channel-gds THREADS=4`` in a build folder of
its own, on a clean export of that commit's RTL), once with the grid of run 06 and once with the
new one. Each layout was then checked with ``signoff run --only power,ir,grid`` and ``--only
placement,macros,grid,routing,slack`` (four jobs), on a copy of the partition's configuration
whose files point at that build.

Cause
-----

The old grid reproduced run 06 exactly::

  fail drop/VDD: 1.1229 % (at most 0.8), 7.86 mV at u_error_log.g_sram.u_sram.u_macro (55.781, 102.048)
  fail drop/VSS: 0.87686 % (at most 0.8), 6.14 mV at u_error_log.g_sram.u_sram.u_macro (55.781, 101.664)

Each SRAM is counted at 7.1 mW in the IR run (4.1 mW from its Liberty view and the 3 mW that the
specification adds), so it draws about 10 mA from each net. That current enters only through
the vias where the core's M5 straps cross the macro's M4 bars. With M5 at 5.4 um, the 8.36 um
wide error log lay under one strap of each net (VDD at x = 55.03 um, VSS at 54.84 um). All of
its current ran down that one 0.12 um strap to the eight M6 straps over the macro, about 1.26 mA
through each M5-M6 via, and then along M6 to the M7 crossings at x = 49.52 and 58.16 um. The
current file shows 0.78 mA in the M6 segments east of the strap and 0.48 mA west of it. The
history macros are twice as wide, lay under three or four straps of each net and dropped about
3.5 mV.

A second spot was hidden behind the first. The rows west of the error log end at its halo
(x = 49.6 um), but the VDD strap at 49.63 um lies inside the halo, where no rails reach it. Those
row ends were fed over 5 um of M1 and M2 rail from the strap at 44.23 um, and their clock buffers
dropped 7.3 mV on VDD, close to the macro's own figure.

Trials
------

Each idea was tried on the routed layout of the old grid before a new layout was built. The
grid was rebuilt with the candidate commands and solved with OpenROAD's ``analyze_power_grid``,
at the sign-off run's instance powers and the same M6 feed points. On the old grid this trial
gave 7.86 mV and 6.14 mV, the sign-off figures. The trials ignore the signal routing, so
they are estimates.

======================================================  =========  =========  =====================
Grid                                                    VDD (mV)   VSS (mV)   Worst point
======================================================  =========  =========  =====================
M5 at 5.4 um (run 06)                                   7.86       6.14       error log
Own M5 straps every 1.08 um over each SRAM, 2 um halo   6.78       7.75       rows below the macros
Same with no halo                                       6.78       3.50       row ends at the halo
Core M5 at 2.7 um                                       3.54       3.11       row end, error log
Core M5 at 2.16 um                                      2.71       2.67       error log
======================================================  =========  =========  =====================

A macro grid with straps of its own removes the core's M5 straps within the macro and its
halo. With the halo, that also cut the straps that fed the top rail below each macro. Without
it, the macro itself dropped only 2 mV, but the row ends beside the halo stayed at 6.8 mV. A
denser core pitch deals with both, because it puts more straps over each macro and a strap
within one pitch of every row end.

At 2.16 um, the pitch in the specification's table for the partition grid, the route stage
stopped after global route at -16.2 ps of setup slack (the floor is -15 ps) on one adder chain
in the Mueller-Muller detector. With the floor lowered for that one diagnostic build, it routed
clean at +12.4 ps in the flow's own timing. At 2.7 um it passed the floor and routed at
+14.3 ps, so 2.7 um was taken. The M6 straps, the power pins and the feed points are unchanged,
so the ``[power]`` sources written by ``make channel-power-sources`` are unchanged too.

Results
-------

The committed grid (M5 at 2.7 um) gave::

  pass drop/VDD: 0.46029 % (at most 0.8), 3.22 mV at u_error_log.g_sram.u_sram.u_macro (55.781, 102.048)
  pass drop/VSS: 0.44471 % (at most 0.8), 3.11 mV at u_error_log.g_sram.u_sram.u_macro (55.781, 101.664)

=================================  ===============  ====================
Figure                             M5 at 5.4 um     M5 at 2.7 um
=================================  ===============  ====================
IR drop, VDD                       1.12% (7.86 mV)  0.46% (3.22 mV)
IR drop, VSS                       0.88% (6.14 mV)  0.44% (3.11 mV)
Power, workload                    56.77 mW         56.58 mW
Setup slack, sign-off (SS)         +23.4 ps         +18.1 ps
Hold slack, sign-off (FF)          +9.3 ps          +9.0 ps
Global route, edges over adjusted  2                2 (32 before repair)
Router DRC markers                 0                0
Wire length, all layers            190,434 um       190,582 um
Wire length, M5                    28,490 um        28,420 um
Utilization, routed, without fill  65.9%            65.9%
=================================  ===============  ====================

The placement, macros, grid, routing and slack checks all passed on the new layout, and so did
the flow's floorplan check of the routed DEF (17 of 17).

Open and unchecked
------------------

- Setup slack at sign-off is 5.3 ps lower than with the old grid, although it is still met. The new
  worst path runs from ``u_dsp.u_window.s1_mu[3]`` to ``u_dsp.u_interp.s2_z[47]`` through short
  wires (no net over 20 fF). The first placement is identical, but the timing-driven placement
  sees the straps in its routing estimate, so the layouts part from there.
- Only the checks named above were run. The whole sign-off run (DRC, LVS, gate-level
  simulation and the rest) and the views for the top were not rebuilt on this grid.
- The specification's table for the partition grid gives M5 at 2.16 um and M6 at 4.32 um, while
  the script has M5 at 2.7 um and M6 at 5.4 um.
- The pending rows for ``prx_channel:ir:drop/VDD`` and ``drop/VSS`` now match nothing and fail
  the check until they are removed.
- The IR figures rest on the SRAMs' typical views and the 3 mW that the specification assigns to
  each macro, so they are estimates.
