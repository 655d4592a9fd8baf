============================
Eeklo-PRX integration notes
============================

Eeklo-PRX is the trigger receiver block of the oscilloscope ASIC. It holds eight PAM4
channels in a row along its south edge, each fed by the ADC interface below it, and a strip
along its north edge that sends time-stamped trigger events to the acquisition controller
and serves the register port. These notes give what the chip team needs to place and connect
it. The ports and registers are in *Eeklo-PRX ports and registers*, and the design in
*Eeklo-PRX specification*.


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

The input must be a PAM4 stream at the ADC's sample rate, that is with the ADC clock locked
in frequency to the transmitter. Under a frequency offset, including down-spread SSC, the
channels track the phase and keep their counts, but decisions are not specified to be
error-free. A fix that steers the ADC clock by the recovered phase is open with the customer.


Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous and active low. Each must
be held for at least 32 ``reg_clk`` cycles (128 ns) with both clocks running, alone or
together, in any order. Both are synchronized inside the block, so their release needs no
timing. ``test_mode`` bypasses the synchronizers, so that a tester drives the resets
directly. After power-up the history and error log macros hold no defined data until a BIST
run has cleared them.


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
   * - ``adc0_*`` to ``adc7_*``
     - ``clk``
     - 300 ps input delay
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
     - both
     - 10% of the period
   * - ``scan_in``, ``scan_out``, ``bist_done``, ``bist_fail``
     - ``clk`` (``scan_*[32]`` on ``reg_clk``)
     - 30% of the period
   * - ``rst_n``, ``reg_rst_n``, ``bist_start``
     - asynchronous
     - synchronized inside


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
       with ``adcN_valid``, lane 0 the earliest. A cycle may bring no word, and a word is
       never split.
   * - Phase
     - The sampling clock follows ``adcN_phase``, 6 bits in 1/64 UI modulo one UI, in exact
       steps of 1/64 UI. A new command is taken only at the start of a word, so that all 18
       samples of a word share one phase, and the clock turns the shorter way round to it.
       The channel changes the command by at most 8/64 UI a cycle, and the interface must
       follow a change of that size from one word to the next.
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
command register's clock-to-output and its route to the partition's pin, which the register
meets by sitting beside the pins.


Placement and power
===================

The block is about 822 um by 141 um in the first estimate, and its final outline comes from
the first placed run. The sample pins of each channel lie on the south edge directly below
its partition, lane 0 at the west, so the ADC interface should abut the south edge with its
lanes in the same order. Every other pin is on the north edge. The block routes signals on
M1 to M7 and covers M8 and M9 with its power meshes, so no chip signal crosses it. The power grid expects the chip's VDD and VSS bumps on a 50 um
checkerboard, with the first site at (25 um, 25 um) from the block's lower-left corner and
VDD where the sum of row and column indices is even. A different origin must be given to us
before the top's IR run. The peak power is estimated at 520 mW, about 4.5 W/mm2.


Test access
===========

The block has 36 scan chains: four per channel on ``clk`` at ``scan_in[4N+3:4N]``, three of
the top on ``clk`` at ``[35:33]`` and one on ``reg_clk`` at ``[32]``, with ``scan_out`` in the
same order. Each chain inverts its data, because the scan flops have only an inverted output.
Shifting needs ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns. The chain lengths
are in the run record of the last routed run.

Memory BIST tests all 24 macros. With every channel disabled (as after reset), a rising edge
on ``bist_start`` starts a run, and ``bist_done`` rises within 5,200 ``clk`` cycles.
``bist_fail`` is then the result, and the register ``BIST_FAIL_MAP`` names each failing macro.
A start while a channel is enabled is refused, which ``bist_done`` with ``STATUS.bist_refused``
shows.


Hand-off views
==============

The Makefile builds the views of both levels from the repository:

- GDS of the top with the eight partitions merged in,
- LEF abstracts of the partition and of the top,
- Liberty timing models of the partition and the top for each corner (SS, TT, FF),
- final netlists of both levels, with the scan chains stitched,
- SPEF of both levels for each corner,
- SDC for each mode (``func``, ``shift``),
- the IR results at 1.25 times peak power and the BIST and test-access simulation on the final
  netlist.


Estimates
=========

The SRAM macros come with a typical-corner Liberty model only. Their timing at SS and FF is
taken from those tables with a 10% derate, so the slack of every path into or out of a macro
is an estimate. The macro models carry no power, so each macro is counted at 3 mW, and the
power and IR figures rest on that estimate. The kit's simulation model of the macros ORs each
write into the old word, so the testbenches and the BIST simulation use a model of our own
with correct writes.
