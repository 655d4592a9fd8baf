prx_channel-08: whole sign-off after the detector change and the SRAM clock buffers
===================================================================================

The partition was built from synthesis to GDS and views (``make channel channel-route
channel-gds channel-views channel-routed-check``, four threads, from an empty build folder) on
the RTL of commit ``e4d1574``, whose phase detector has its own tap, and signed off whole twice
with ``signoff run signoff/prx_channel.toml -j 7 --record``.

The first run, on the flow of commit ``9516da0``, ended SIGNOFF FAIL on the clock check. The
second, on the flow of commit ``d4aa08b``, which gives each SRAM a leaf buffer of its own, ended
SIGNOFF OPEN: 24 checks passed, and all that failed is on the pending list. It wrote the
partition's rows of ``runs/signoff.csv`` (the sign-off command's ``--record``).

Results
-------

=====================================  ==============  ==============  ==============
Figure                                 Run 06          Run 08, first   Run 08, second
=====================================  ==============  ==============  ==============
RTL commit                             d174fd6         e4d1574         e4d1574
Die (um)                               95.20 x 123.39  95.20 x 123.39  95.20 x 123.39
Utilization, own script, no fill       66.1%           not read        66.4%
SLVT share, own script                 22.7%           not read        24.3%
Setup slack, sign-off (SS)             +23.4 ps        +8.8 ps         +16.0 ps
Hold slack, sign-off (FF)              +9.3 ps         +9.5 ps         +9.9 ps
Clock slew at TT, worst clock pin      not listed      74.6 ps         23.4 ps
Port registers from the mean, SS       not listed      36.9 ps         5.7 ps
Router DRC markers                     0               0               0
Power, peak workload (TT)              56.8 mW         56.3 mW         56.3 mW
Static IR drop, VDD / VSS              1.12% / 0.88%   not read        0.60% / 0.45%
=====================================  ==============  ==============  ==============

The utilization and SLVT figures come from ``flow/check_partition.py`` on the routed DEF
(``build/prx_channel/reports/6_final_check.rpt``); the rest from the sign-off report.

Failing checks of the first run
-------------------------------

::

  FAIL  clocks       7 of 10 items passed
          fail port_skew/func/SS/clk: 0.036865 ns (at most 0.03388), u_event.ev_data[29]$_DFF_P_/CLK at 0.2557, mean 0.2189; 10 of 497 port registers over
          fail slew/func/TT: 74.557 ps (at most 60), u_cfg.req_q$_DFF_P_/CLK; 25 of 4901 pins over
          fail slew/shift/TT: 74.557 ps (at most 60), u_cfg.req_q$_DFF_P_/CLK; 25 of 4901 pins over
  FAIL  record       0 of 1 items passed
          fail pending/run: nothing fails under the pending row prx_channel:record:run: remove the row

The clock tree script took the SRAMs' clock pins off the tree before building it and then hung
each on the nearest register leaf. The fake SRAMs' clock pin is 25 fF, and the leaves were
BUFx4 buffers with about ten registers (3 fF of pins and wire): ``clknet_leaf_99_clk`` carried
29 fF of pins with the SRAM on it, and its registers saw 74.6 ps of slew at TT and arrived
late. ``u_event.ev_data[22]`` to ``[31]``, on the leaf that took ``u_hist_odd``, are port
registers, so they broke the port skew bar. The fix gives each SRAM a BUFx12f of its own,
driven from the net that feeds the chosen leaf's buffer, so that the SRAM sits at the depth of
the register leaves and the leaves keep their own load.

The record row was removed from the pending list, since ``--record`` writes the figures.

Open checks of the second run
-----------------------------

::

  OPEN  bench        13 of 15 items passed
          fail run/test=ssc_down: BENCH FAIL cycle 6066: R5: FREQ -209022 at -5,000 ppm, 1509949 expected
          fail run/test=ppm_up: BENCH FAIL cycle 827: ppm_up: no lock within 800 cycles
  OPEN  gatesim      20 of 24 items passed   (ssc_down and ppm_up on both netlists, every start)
  OPEN  coverage     1 of 2 items passed     (every run must pass first)
  OPEN  mutants      0 of 1 items passed     (every run must pass first)

These are the tracking misses of the second review's first case: a linear interpolator at one
sample per symbol cannot follow a frequency offset without errors. ``lossy_adapt``, open at
run 06, passes since ``35b2128``. Each miss has its row in the pending list.

Not checked
-----------

Figures through the SRAMs rest on their typical views and are estimates. The DRC deck ran on 36
of the die's 130 windows, as the sign-off command draws them.
