============================
Eeklo-PRX integration notes
============================

Eeklo-PRX is the trigger receiver block of the oscilloscope ASIC. It holds eight PAM4
channels in a row along its south edge, each fed by the ADC interface below it, and a strip
along its north edge that sends time-stamped trigger events to the acquisition controller
and serves the register port. These notes give what the chip team needs to place and connect
it. The ports and registers are in *Eeklo-PRX ports and registers*, and the design in
*Eeklo-PRX specification*.

The detector target of the partition's timing loop calibrates while the checker is locked and
the LMS adapts with the loop open. The target has six fraction bits and a dither, and the
closed loop keeps the phase at which the loop was open (*Eeklo-PRX specification*,
Mueller-Muller detector). With four or more FFE taps, tap 2 adapts on the decision once the
checker is locked and the main tap is held, at every ``SLICER`` (*Eeklo-PRX specification*, LMS
adaptation), but the hardened partition has 3 taps, so that rule is not in its netlist.

In release 1.6 a ``CTRL`` write that changes ``prbs_sel`` or ``line_invert`` opens the loop
filter's lock gate only where a loss of lock or a hold set it. The channel then relocks within
46 cycles of the write's request, also when the checker's own loss of lock falls in the cycle in
which the write acts. An enabling write that also changes ``prbs_sel``, or a pattern write soon
after an enable, waits for the settling run as any enable does, so the checker no longer locks
while the loop is still settling (*Eeklo-PRX specification*, Acquisition and Line polarity).
Both levels were laid out again from the sources, with the partition's outline, pins and power
grid unchanged. The figures in these notes come from release 1.6's release run (record
*prx_signoff_13*) unless another run is named. That run built both levels on a clean clone of
``4bf6035``, ran the sign-off command on each level, then the project's own checks, and read the
views back with ``make views``.

.. list-table:: Results of release 1.6's release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Sign-off verdict
     - PASS, 28 checks
     - PASS, 29 checks
   * - Setup slack at SS
     - +18.5 ps
     - +13.6 ps
   * - Hold slack at FF
     - +10.0 ps
     - +8.2 ps
   * - Power at the peak workload
     - 56.91 mW
     - 489.16 mW (each partition at 60 mW)
   * - Static IR drop at 1.25 times peak power
     - 0.576%
     - 1.452% (2.028% with the partition's)
   * - SLVT share of the logic cells
     - 21.18% (8,569 of 40,459)
     - 7.49% (1,823 of 24,344)
   * - Cells after synthesis
     - 35,458
     - 13,357

All 25 of the project's own steps passed in that run, and ``signoff/pending`` lists no miss.
The timing-loop bench passed all 46 of its runs on the final netlists, 45 on the partition's and
one on both levels'. Timed flat across both levels, the block has +18.3 ps of setup slack at SS
and +8.2 ps of hold slack at FF (``make flat-timing``).


Outline and pins
================

The top is 820.962 um wide and 137.97 um high. The eight partitions, 95.202 um by 123.39 um
each, stand in a row along its south edge at x = 103.68 N um and y = 2.16 um, which leaves
8.478 um between neighbours. The strip above them, 42 rows (11.34 um) high, holds the top's own
logic: a slice over each partition and the centre over partitions 3 and 4.
Every signal pin of both levels is on M5. The partition has 275 (132 south, 143 north) and the
top 1,286 (1,056 south, 230 north). The top routes signals on M2 to M7 and keeps M8 and M9 for
power. The partition routes on M2 to M6, and its abstract blocks M1 to M6 over its whole area,
so the top crosses a partition on M7 only.

.. list-table:: Pins of the top (x from the west edge, every pin on M5)
   :header-rows: 1
   :widths: 9 39 8 44

   * - Edge
     - Pins
     - Count
     - Position
   * - South
     - ``adcN_data``, ``adcN_valid``, ``adcN_skip``, ``adcN_word_time`` and ``adcN_phase``,
       the ADC port of channel N
     - 132 each, 1,056 in all
     - Straight below the partition's own pin, at its x plus 103.68 N um. For channel 0,
       lanes 0 to 8 of ``adc0_data`` lie from 1.88 to 38.89 um, then ``adc0_valid`` at
       39.56 um, ``adc0_skip`` at 40.28 um, ``adc0_word_time`` from 40.96 to 51.42 um,
       ``adc0_phase`` from 52.14 to 55.64 um, and lanes 9 to 17 from 56.32 to 93.32 um.
   * - North
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - 8 each, 64 in all
     - Above partition N, from 74.27 to 75.85 um plus 103.68 N um. Those of partition 3
       (385.31 to 386.89 um) lie among the ``ev_data`` pins.
   * - North
     - Register port (``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``), then ``bist_start``, ``bist_done``,
       ``bist_fail``, ``test_mode``, ``scan_en`` and ``scan_in`` and ``scan_out`` of chains
       32 to 35, over the centre's control half
     - 98
     - From 336.59 um eastward to 383.87 um, about 0.48 um apart.
   * - North
     - ``clk``, ``rst_n``
     - 2
     - 384.35 and 384.83 um, between the centre's halves.
   * - North
     - ``ev_data`` over the FIFO's bit columns, with ``ev_valid`` and ``ev_ready`` in their
       middle, over the centre's event half
     - 66
     - From 385.36 to 483.90 um, with ``ev_valid`` at 434.41 um and ``ev_ready`` at
       434.89 um.

.. list-table:: Pins of the partition (x from its west edge, signal pins on M5)
   :header-rows: 1
   :widths: 9 39 8 44

   * - Edge
     - Pins
     - Count
     - Position
   * - South
     - ``adc_data`` lanes 0 to 8, then ``adc_valid``, ``adc_skip``, ``adc_word_time``,
       ``adc_phase``, then lanes 9 to 17
     - 132
     - Spread evenly from 1.88 to 93.32 um, about 0.7 um apart, lane 0 at the west.
       Lane 8 ends at 38.89 um, ``adc_word_time`` takes 40.96 to 51.42 um and
       ``adc_phase`` 52.14 to 55.64 um.
   * - North
     - ``rst_n`` and the configuration port (``cfg_*``)
     - 80
     - From 19.45 to 49.40 um, in the gap between the history SRAM and the error log.
   * - North
     - ``clk``
     - 1
     - 47.58 um, the centre.
   * - North
     - BIST port (``mbist_*``), ``ev_valid``, ``ev_data``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 62
     - From 62.08 to 75.85 um, in the gap between the error log and the second history SRAM.
   * - West and east
     - ``VDD``, ``VSS``
     - 1 each
     - M6 straps across the whole width, see *Power*.

The exact pin shapes are in the partition's abstract and in the top's DEF. The positions
above were read from the final DEFs of release 1.6's run, and the partition's pins agree with its
abstract in ``build/views``. The top's register port, BIST and test pins, ``clk``, ``rst_n`` and
event link are spread over the centre's two halves, which are sized from the top's synthesized
cells, so a change of the top's netlist can move them by a fraction of a micron. The top's south
pins and its scan pins over the partitions stand straight beside the partition pins that they
feed, so they move only with those.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 677.6 ps (1.4757 GHz)
     - The ADC interface's word clock, one eighteenth of the sample clock. The samples are
       launched on it, so the ADC interface must deliver ``clk`` (or its phase at the
       boundary) with the samples. It enters at the centre of the north edge and also clocks
       the event link.
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - The register host's clock, asynchronous to ``clk``. It serves only the register port.
   * - both, mode ``shift``
     - 10 ns
     - From the tester, with ``scan_en`` and ``test_mode`` at 1.

The ADC's sampling phase, which each channel steers, is covered under *ADC interface*.

Clock entry and insertion delay
-------------------------------

``clk`` enters the top at the centre of its north edge, and the top's tree (on M5 to M7)
takes it to its own registers and to each partition's ``clk`` pin at the centre of the
partition's north edge. The partition's own tree then takes it to the partition's registers.
The top's tree is built against the partition's timing models, which carry that insertion
delay, so that the registers on both sides of a boundary are clocked together. The port
budgets count from the mean arrival at each level's registers.

.. list-table:: Clock arrival with 5% OCV, means taken midway between early and late (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - SS
     - TT
     - FF
   * - Top: ``clk`` pin to its own registers, mean
     - 410.7
     - 310.2
     - 252.3
   * - Top: ``clk`` pin to the partitions' ``clk`` pins, earliest to latest
     - 170.1 to 212.8
     - not reported
     - 108.5 to 138.0
   * - Partition: ``clk`` pin to its registers, mean
     - 229.8
     - 170.7
     - 137.3
   * - Partition: ``clk`` pin to its registers, earliest to latest
     - 205.5 to 253.7
     - 152.5 to 188.0
     - 122.5 to 152.8
   * - Top: ``reg_clk`` pin to its registers, mean
     - 65.4
     - 48.8
     - 39.3

The register figures come from the view checks of ``make views`` in release 1.6's run
(``build/views/check.txt``, 4,971 registers in the partition, 5,216 on ``clk`` and 92 on
``reg_clk`` at the top). The arrival at the partitions' pins comes from the top's final stage
report of that run (``6_final_summary.rpt``), which times SS and FF only, so the build holds no
TT figure for it. The top therefore expects a partition whose registers sit about 230 ps (SS)
behind its ``clk`` pin. A partition that is built again with another insertion delay needs the
top's tree built again from its new models, which ``make top-route`` does whenever the models
change.


Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous and active low. Each must
be held for at least 32 ``reg_clk`` cycles (128 ns) with both clocks running, alone or
together, in any order. Both are synchronized inside the block, so their release needs no
timing. The derivation of the length is under *Resets* in the specification. After power-up
the history and error log macros hold no defined data until a BIST run has cleared them, so
bring-up runs BIST before it enables a channel:

.. list-table:: Bring-up
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action
     - Length or bound
   * - 1
     - Start ``clk`` and ``reg_clk``, then assert ``rst_n`` and ``reg_rst_n``.
     - Both clocks running for the whole reset.
   * - 2
     - Release both resets, in any order.
     - At least 32 ``reg_clk`` cycles (128 ns) after the later assertion.
   * - 3
     - Read ``ID`` (``0x0000``) to check the register port.
     - An access may be raised in the first cycle after the release.
   * - 4
     - Raise ``bist_start`` with every channel disabled (as after reset), and wait for
       ``bist_done``.
     - ``bist_done`` within 5,200 ``clk`` cycles (3.52 us).
   * - 5
     - Read ``bist_fail`` or ``BIST_FAIL_MAP`` (``0x0002``).
     - A set bit ``3N+m`` names macro ``m`` of channel ``N``.
   * - 6
     - With the channel disabled, write ``SLICER`` (the line's level, 4 times the ADC LSB a
       level), ``LOOP`` (``0x0001`` for a spread-spectrum source), ``ADC.delay`` (the ADC
       interface's latency) and ``PHASE_INIT`` (the symbol centre, if known). ``LMS`` may stay
       at its reset value.
     - See *Register map entry points*.
   * - 7
     - Set the lock point with the loop open: write ``CTRL`` with ``chan_en``, ``adapt_en`` and
       ``prbs_sel`` set and ``cdr_en`` clear, wait for ``STATUS.locked``, and let the channel
       adapt for 600 more cycles.
     - Lock within 2,000 cycles. The phase holds at ``PHASE_INIT``, so the source must be near
       the nominal rate in this step (spread off). While the channel adapts, the detector target
       calibrates to this phase, and the closed loop keeps it.
   * - 8
     - Close the loop: write ``CTRL`` with ``cdr_en`` set and the other fields as they were.
     - The spread may run from here on.

The detector target that the loop closes with in step 8 holds through a disable and enable,
and so do the taps and ``H1``. The symbol centre may lie anywhere against the ADC's sampling
grid. A channel disabled and enabled again with ``cdr_en`` set, at any
specified rate and with any ``PHASE_INIT``, finds the frequency and relocks at the same lock
point within about 28,000 cycles, most within a few thousand (see *Acquisition* in the
specification). The enabling write may also change ``prbs_sel``. Before the loop has
first closed after reset, ``H1`` written with the channel disabled sets the target instead, so a
channel enabled straight away with ``cdr_en`` set and ``H1`` at its reset value of 0 locks where
the postcursor equals the precursor, which is not the eye centre of most lines.

In ``test_mode`` the resets bypass their two-stage synchronizers and follow the ports
directly, so a tester drives them without the synchronizers' delay. The BIST and test-access
simulation measures the two edges saved on the final netlist (section *Test access*).


Port budgets
============

The budgets count from the mean clock arrival at the top's registers, so the block's clock
insertion delay cancels and the chip's clock must reach the ``clk`` pin balanced to the
launching and capturing registers outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``adcN_valid``, ``adcN_data``, ``adcN_word_time``, ``adcN_skip`` (N = 0 to 7)
     - ``clk``
     - 300 ps input delay
   * - ``adcN_phase`` (N = 0 to 7)
     - ``clk``
     - 300 ps output delay
   * - ``ev_valid``, ``ev_data``
     - ``clk``
     - 340 ps output delay
   * - ``ev_ready``
     - ``clk``
     - 340 ps input delay
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 1.6 ns input delay
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1.6 ns output delay
   * - ``scan_en``, ``test_mode``
     - static
     - none, held constant in every mode
   * - ``scan_in``, ``scan_out``, ``bist_done``, ``bist_fail``
     - ``clk`` (``scan_*[32]`` on ``reg_clk``)
     - 30% of the period
   * - ``rst_n``, ``reg_rst_n``, ``bist_start``
     - asynchronous
     - synchronized inside

The top's sign-off in release 1.6's run met every budget. The ``clk`` ports hold the top's
tightest setup path, from ``adc5_valid`` into channel 5, so their worst slack against the
budgets is given below. The ADC ports lead to registers inside the partitions, which the top's
sign-off times through the partition's timing model. On that path the partition's Liberty view
at SS asks for a setup time of 55.2 ps at ``adc_valid``. The top's tightest hold path
(+8.2 ps at FF) is not at a port but on a scan path inside the strip's slice over partition 4.

.. list-table:: Worst slack at the ``clk`` ports in release 1.6's run
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup at SS
     - Hold at FF
   * - ``adcN_valid``, ``adcN_data``, ``adcN_word_time``, ``adcN_skip``
     - +13.6 ps (``adc5_valid``)
     - +17.6 ps (``adc7_data[6]``)
   * - ``adcN_phase``
     - +140.4 ps (``adc0_phase[4]``)
     - +78.1 ps (``adc5_phase[3]``)
   * - ``ev_valid``, ``ev_data``
     - +144.1 ps (``ev_data[35]``)
     - +57.1 ps (``ev_data[16]``)
   * - ``ev_ready``
     - +27.7 ps
     - +15.9 ps


ADC interface
=============

Each channel is fed by its own ADC interface, which abuts the south edge below it. The
channel steers the interface's sampling phase and relies on it for the behaviour below. The
channel's side is described in *Eeklo-PRX specification*, sections Sampling and window and ADC
phase command.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Obligation of the ADC interface
   * - Samples
     - One sample per symbol, delivered in words of 18 consecutive samples on ``adcN_data``
       with ``adcN_valid``, lane 0 the earliest. A cycle brings no word only where the framing
       below starts none, and a word is never split.
   * - Phase
     - The sampling clock follows ``adcN_phase``, 6 bits in 1/64 UI modulo one UI, in exact
       steps of 1/64 UI. A new command is taken only at the start of a word, so that all 18
       samples of a word share one phase, and the clock turns the shorter way round to it.
       The channel changes the command by at most 8/64 UI a cycle, and the interface must
       follow a change of that size from one word to the next.
   * - Framing
     - Words are 18 consecutive samples, one per grid slot at the word's phase, so each turn of
       the clock through a whole UI forwards moves the framing one grid sample later and each
       turn backwards one earlier. The channel mirrors this framing from its own command to
       predict the cycles in which no word starts (*Eeklo-PRX specification*, section Skip
       prediction).
   * - Word time
     - ``adcN_word_time`` gives the grid time of each word's lane 0 in 1/64 grid sample,
       modulo 1,024 grid samples. Bits ``[5:0]`` are the command the word was sampled at.
   * - Grid
     - The reference grid is locked to ``clk`` at 18 grid samples a cycle, the same for all
       eight channels. Its time is ``18 * cc`` modulo 1,024 at the start of cycle ``cc`` of the
       top's cycle count, which starts at 0 in the first cycle after the block's core reset
       has passed its synchronizer and distribution.
   * - Latency
     - A fixed whole number of cycles, at most 15, from a command on ``adcN_phase`` to the
       first word sampled at it on ``adcN_data``. Software must write it to the channel's
       ``ADC.delay`` before it enables the channel.
   * - Drops
     - The crossing into ``clk`` drops a sample only when it would otherwise overflow, one
       sample at a time and only at a word boundary, and raises ``adcN_skip`` with the next
       word.
   * - Input rate
     - The channel is specified for symbol rates from 5,000 ppm below to 100 ppm above 18 times
       the ``clk`` frequency.

The channel's trim drives the mean residue to zero, so ``ADC.delay`` only seeds it. The trim
takes up the part of a cycle that a whole count leaves, and the testbench runs the channel
with ``ADC.delay`` two cycles off the modelled latency either way. A setting further off
leaves a large residue until the trim has settled. The time stamps also use the
setting, through the top's copy in ``ADC_DELAY``, and they come out exact while the top's
estimate lies within 512 grid samples (28 cycles) of the symbol's grid time. A grid that
starts a few cycles off the top's count therefore shifts every stamp of every channel by the
same amount, rather than making them wrong.

The command ``adcN_phase`` is launched by the command register in partition N and routed
straight to the top's pin through a port buffer, with no register at the top. Its budget at
the top is 300 ps output delay with a minimum of 0, the same 300 ps as the sample inputs at
the same edge. Because the budgets count from the mean clock arrival at the top's registers,
the clock tree's insertion delay cancels. The block then drives the command within
``677.6 - 300 - 20 = 357.6`` ps of the clock edge, and the interface must capture it with at
most 300 ps of route and setup and a hold requirement of 0 or less. Inside the block, the
partition's share is 330 ps of output delay, the top's 300 ps plus 30 ps for the port buffer
and the route between the two edges. That leaves ``677.6 - 330 - 20 = 327.6`` ps for the
command register's clock-to-output and its route to the partition's pin. In release 1.6's run
the placer put the register about 73 um north of the pins and 20 um east of them (x = 74 to
78 um, y = 73 to 75 um in the partition), and the path still meets its budget. The partition's
sign-off gives the command's outputs at least +136.4 ps of setup slack at SS (``adc_phase[4]``)
and +72.3 ps of hold slack at FF (``adc_phase[3]``). The top's figures are under *Port budgets*.


Power
=====

The top covers its whole area with meshes of both supplies on M8 and M9, so no chip signal
crosses it, and its M9 straps are its supply pins. The chip's VDD and VSS bumps must sit on a
50 um checkerboard, with the first site at (25 um, 25 um) from the top's lower-left corner and
VDD where the sum of row and column indices is even. Each bump lands on the M9 straps of its
own net under a 16 um square. A different origin must be given to us before the top's IR run.
In release 1.6's run the top's sign-off counted 489.16 mW, each partition at 60 mW, about
4.3 W/mm2, with the activity of the top's own logic from the locked testbench's ``workload``
run. The partition's own sign-off counted 56.91 mW at the peak workload. The static IR drop at
that power was 1.162% at the top and 0.460% in the partition. At 1.25 times it was 1.452% and
0.576%, 2.028% summed, inside the top's 2% and the partition's 1% shares of the 3% limit
(``make ir-report`` in that run, method in record *IR drop at 1.25 times peak power*). Three
bump rows lie on the die, at y = 25, 75 and 125 um, and its north edge is 12.97 um beyond the
last.

.. list-table:: Power pins
   :header-rows: 1
   :widths: 14 10 10 66

   * - Level
     - Net
     - Layer
     - Shapes
   * - Top
     - ``VDD``
     - M9
     - Straps 2.0 um wide running north to south, centred at x = 4 + 6 k um.
   * - Top
     - ``VSS``
     - M9
     - Straps 2.0 um wide running north to south, centred at x = 1 + 6 k um.
   * - Partition
     - ``VDD``
     - M6
     - 23 straps 0.288 um wide across the whole width, centred at y = 1.437 + 5.4 k um.
   * - Partition
     - ``VSS``
     - M6
     - 23 straps 0.288 um wide across the whole width, centred at y = 1.053 + 5.4 k um.

The partition takes its supply only where M7 straps of the top cross its M6 straps, with a
via array at each crossing (cut pitch 0.078 um). A partition placed anywhere else, or a top
grid built again, must keep these straps. The partition's own IR run is fed only at the first
strap of each net in every 8.64 um, so its figure leaves out the second.

.. list-table:: M7 straps over every partition (x from the partition's west edge, 0.544 um wide)
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Centres
   * - ``VSS``
     - 2.00 + 8.64 k um and 4.16 + 8.64 k um
   * - ``VDD``
     - 6.32 + 8.64 k um and 8.48 + 8.64 k um

The partitions stand at multiples of 103.68 um, which is 12 times 8.64 um, so the same straps
fall on every partition. Every strap position in this section was read from the final DEFs of
release 1.6's run.


Register map entry points
=========================

The register port takes 16-bit addresses. ``reg_addr[15:12]`` selects the top (0) or channel
N (N + 1), and 9 to 15 are unmapped (writes ignored, reads 0). The registers that bring-up and
integration need first are below. The full map, with every field, is in *Eeklo-PRX ports and
registers*.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Address
     - Register
     - Use
   * - ``0x0000``
     - ``ID``
     - Reads ``0x50525801``.
   * - ``0x0001``
     - ``STATUS``
     - BIST state: ``[0]`` busy, ``[1]`` done, ``[2]`` fail, ``[3]`` refused.
   * - ``0x0002``
     - ``BIST_FAIL_MAP``
     - Bit ``3N+m`` is macro ``m`` of channel N (0 and 1 the history banks, 2 the error log).
   * - ``0x0004``
     - ``CHAN_EN``
     - The channels enabled, as the top last sent them.
   * - ``0x0006``
     - ``ADC_DELAY``
     - The top's copy of each channel's ``ADC.delay``, used by the time stamps.
   * - ``0x1000 * (N + 1)``
     - ``CTRL`` of channel N
     - ``[0]`` ``chan_en``. Reset ``0x0000000E``, so every channel starts disabled.
   * - ``+ 0x001``
     - ``STATUS``
     - Lock, log and BIST state of the channel.
   * - ``+ 0x002``
     - ``THRESH``
     - Error count per codeword above which the channel raises an event.
   * - ``+ 0x003``
     - ``SLICER``
     - ``[7:0]`` ``level``, the expected level of the equalized samples, 4 times the ADC LSB
       a level.
   * - ``+ 0x004``
     - ``LOOP``
     - Timing loop gains, ``0x0001`` for a spread-spectrum source.
   * - ``+ 0x005``
     - ``PHASE_INIT``
     - The phase that the loop starts from, and holds while it is open.
   * - ``+ 0x008``
     - ``ADC``
     - ``[3:0]`` ``delay``, the ADC interface's latency in cycles.
   * - ``+ 0x017``
     - ``H1``
     - The DFE tap. Written with the channel disabled before the loop first closes after
       reset, it also sets the timing loop's lock point.
   * - ``+ 0x400`` to ``+ 0x7FF``
     - History
     - Per-codeword error counts of both banks, read only.
   * - ``+ 0x800`` to ``+ 0x8FF``
     - Error log
     - Offsets of errored symbols, read only.

Inverted lines
--------------

A probe whose differential pair is swapped gives an inverted line. From release 1.2 software
sets ``CTRL.line_invert`` for such a channel and keeps an upright line's taps. If the polarity
changes while the channel runs, the channel loses lock within 128 cycles and stays unlocked
while its timing loop tracks the line, and one ``CTRL`` write with the field flipped brings it back
within 46 cycles, or up to 32 cycles later when a marked drop falls in the checker's run, with
the LMS and the timing loop running. Release 1.1's way, negated taps
with the field at 0, still works. The rule, the set-up, both procedures and their bounds under
spread-spectrum input are in *Eeklo-PRX specification*, section Line polarity.


Test access
===========

The block has 36 scan chains: four per channel on ``clk`` at ``scan_in[4N+3:4N]``, three of
the top on ``clk`` at ``[35:33]`` and one on ``reg_clk`` at ``[32]``, with ``scan_out`` in the
same order. Shifting needs ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns. The
scan flops have only an inverted output, and repair may add inverters, so each chain's
polarity is fixed by its netlist and a tester takes it from there.

.. list-table:: Chains of release 1.6's final netlists
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Clock
     - Flops
     - Polarity
   * - ``4N``, ``4N+1``, ``4N+2`` and ``4N+3`` (channel N)
     - ``clk``
     - 1,242 each
     - not inverting
   * - 32
     - ``reg_clk``
     - 92
     - not inverting
   * - 33
     - ``clk``
     - 1,738
     - not inverting
   * - 34 and 35
     - ``clk``
     - 1,739 each
     - inverting

The lengths and polarities are those that the scan shift simulation of release 1.6's release run
found (record *prx_signoff_13*). A netlist built again can change them, so a tester takes them
from the netlist that it tests.

Memory BIST tests all 24 macros. With every channel disabled (as after reset), a rising edge
on ``bist_start`` starts a run, and ``bist_done`` rises within 5,200 ``clk`` cycles.
``bist_fail`` is then the result, and ``BIST_FAIL_MAP`` names each failing macro. A start
while a channel is enabled is refused, which ``bist_done`` with ``STATUS.bist_refused`` shows.

BIST and test-access simulation
-------------------------------

``make top-bist-sim`` simulates the top's final netlist with the partition's final netlist in
all eight places, the kit's cell models at zero delay and our own SRAM models. Its bench
(``tb/prx_top_bist_tb.sv``) takes the port list from the netlist and binds a monitor into
every SRAM model, which counts the writes of each background and the reads that reach the
macro. It then runs the project's scan shift simulation (``make top-scan-sim``) on the same
netlists. The record, ``build/verify/bist/record.txt``, starts with the commit of the sources
and the checksums of the two netlists, and the target builds the netlists first if the
sources have changed.

.. list-table:: Runs on the netlists of release 1.6's run (commit ``4bf6035``)
   :header-rows: 1
   :widths: 26 60 14

   * - Run
     - What is checked
     - Result
   * - ``bist``
     - Two runs without a fault. ``bist_done`` 5,144 cycles after the end of the start
       pulse, ``bist_fail`` 0 and ``BIST_FAIL_MAP`` 0 after each, and all 24 macros written
       1,280 times in each background and read 2,560 times. A history word and a log entry
       of every channel read zero afterwards.
     - pass
   * - ``bist_fault``
     - Bit 3 of word 17 stuck at 1 in ``u_hist_odd`` of channel 5. ``bist_fail`` 1 and
       ``BIST_FAIL_MAP`` ``0x00010000`` (bit 16) after both runs.
     - pass
   * - ``test_access``
     - Clock edges from a reset's assertion to its effect at the ports: ``rst_n`` to
       ``bist_done`` low 6 in function and 4 in ``test_mode``, ``rst_n`` and ``reg_rst_n``
       to ``reg_ack`` low 3 and 1. Registers read and written in ``test_mode``, and both
       resets return them to their reset values.
     - pass
   * - Scan shift
     - All 36 chains, at least 400 bits each after the chain has filled.
     - pass

``make top-bist-sim-test`` gives the bench three bad inputs, and each run fails as it must:
the stuck bit with no failure expected (6 failures), a run without a fault that expects the
map ``0x00010000`` (6 failures), and a copy of the top's netlist with ``test_mode`` tied low
(3 failures, the reset latencies equal in both modes). All three failed so in release 1.6's
run. The fault, its channel and macro are make variables (``BIST_FAULT_CHANNEL``,
``BIST_FAULT_MACRO``, ``BIST_STUCK_AT``). The far channels are covered by the top's strip
bench, whose ``bist_done_depth`` run puts a stuck bit into the 32-bit log of channel 0 and
another into the first history bank of channel 7. On the same netlists it found bits 2 and 21 of
``BIST_FAIL_MAP`` set, with ``bist_done`` 5,152 cycles after the start at the pin. Capture
cycles, the timing of any of these paths (the cells run at zero delay) and the SRAMs' own
timing are not simulated.


Hand-off views
==============

``make views`` puts the views of both levels into ``build/views``. It builds both levels
first where they are missing or their sources have changed, as ``make`` does for every stage.
With the levels built it takes well under a minute (34 s for ``make views`` and 4 s for
``make views-test`` in release 1.6's run).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``prx_top.v``, ``prx_channel.v``
     - Final netlists of both levels with the scan chains stitched, without fill cells.
   * - ``prx_top_CORNER.spef``, ``prx_channel_CORNER.spef``
     - Parasitics of each level at ``slow``, ``typical`` and ``fast``, extracted from the
       final database, one layout session a level and corner. ASAP7 has one set of
       extraction rules, so the three files hold the same values.
   * - ``prx_top_MODE.sdc``, ``prx_channel_MODE.sdc``
     - Constraints of modes ``func`` and ``shift``, written by the timer from the files in
       ``constraints/`` on the final database with every corner loaded. The port budgets are
       written against a named register's clock pin, the one nearest the mean arrival, so the
       files need none of the project's helper scripts.
   * - ``prx_channel.lef``
     - Abstract of the routed partition (``make channel-views``).
   * - ``prx_channel_CORNER.lib``
     - Timing models of the routed partition at SS, TT and FF, each written in a session of
       its own from the partition's constraints without ``set_driving_cell``
       (``make channel-views``).
   * - ``prx_top.gds``
     - GDS of the top with the partition's GDS in each of the eight places.
   * - ``manifest.txt``
     - The commit of the sources and the checksum of every file above.
   * - ``check.txt``
     - The checks below, with slack and clock arrival.

Each level's netlist, the SPEF of one corner and the SDC of one mode are then read together,
as a timer outside the project reads them, in one session for each level, mode and corner.
A session fails on a driven net without parasitics, on an object that the SDC names and the
netlist lacks, and on any warning of ``check_setup``. All 12 passed in release 1.6's run
(``views: 17 files, 12 checks passed, 0 failed``), with these lines in mode ``func``:

.. code-block:: text

   PASS prx_channel func slow: setup WNS 13.2 ps, hold WNS 24.5 ps, 0 driven nets without parasitics
   PASS prx_channel func typical: setup WNS 117.6 ps, hold WNS 16.9 ps, 0 driven nets without parasitics
   PASS prx_channel func fast: setup WNS 160.2 ps, hold WNS 10.2 ps, 0 driven nets without parasitics
   PASS prx_top func slow: setup WNS 15.8 ps, hold WNS 25.4 ps, 0 driven nets without parasitics
   PASS prx_top func typical: setup WNS 109.4 ps, hold WNS 14.9 ps, 0 driven nets without parasitics
   PASS prx_top func fast: setup WNS 155.2 ps, hold WNS 8.0 ps, 0 driven nets without parasitics

The top is timed there with the partition as its model, so these figures leave out paths
inside the partition. Sign-off judges timing from its own extraction, so its figures differ
a little from these (partition setup +18.5 ps at SS there), and ``make flat-timing`` times both
levels flat. ``make views-test`` leaves one net out of the partition's slow SPEF and adds a port
that the netlist lacks to its ``func`` SDC, and the check fails on each, as both did in
release 1.6's run. The IR results at 1.25 times peak power come from ``make ir-report``
(record *IR drop at 1.25 times peak power*) and are not in the folder. No LEF or Liberty of the
top is built.


Estimates
=========

The SRAM macros come with a typical-corner Liberty model only. Their timing at SS and FF is
taken from those tables with a 10% derate, so the slack of every path into or out of a macro
is an estimate. The macro models carry no power, so each macro is counted at 3 mW, and the
power and IR figures rest on that estimate. The kit's simulation model of the macros ORs each
write into the old word, so the testbenches and the BIST simulation use a model of our own
with correct writes.
