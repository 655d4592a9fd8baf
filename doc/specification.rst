========================
Eeklo-PRX specification
========================

Eeklo-PRX is the eight-channel PAM4 trigger receiver of a real-time oscilloscope ASIC, built in
ASAP7 with a core clock of 1.4757 GHz. Each channel equalizes and retimes one 26.5625 GBd PAM4
lane (53.125 Gb/s), checks it against a PRBS13Q or PRBS31Q pattern, counts errored 10-bit RS
symbols in every 5,440-bit codeword and raises a trigger event when a count passes its
threshold. One channel is hardened once as the partition ``prx_channel`` and placed eight
times. The top level ``prx_top`` holds the row of partitions and a strip of its own logic that
time-stamps and merges the events, serves the register port, runs memory BIST and gives test
access.

This document is the plan of the design. It gives what every unit computes, cycle by cycle,
and how the design is clocked, reset, tested, floorplanned and powered. The ports and registers are
specified in *Eeklo-PRX ports and registers*, and the notes for the chip team are in
*Eeklo-PRX integration notes*.


Design overview
===============

A channel receives 18 six-bit samples in every core cycle from the ADC interface, one per symbol
at the nominal rate. The ADC samples on a clock whose phase the channel steers with a six-bit
command, and each word comes with the time at which it was sampled. A linear interpolator per
lane applies the rest of the recovered phase, a residue of less than half a UI, in a window of
21 samples. A feed-forward equalizer (FFE) with ``FFE_TAPS`` taps per lane, adapted by sign-sign
LMS, feeds a one-tap loop-unrolled DFE with a four-level slicer. A Mueller-Muller phase detector
and a second-order loop filter close the timing loop back to the interpolators. The decisions go
to a self-seeding pattern checker, which groups errored bits into RS symbols and codewords,
keeps a history of per-codeword counts in two SRAMs and logs the offsets of errored symbols in a
third. When the count of a codeword first exceeds its threshold, the channel sends an event to
the top.

The top stamps each event with the time of the symbol that caused it on the ADC's reference
grid, merges the eight channels into one FIFO and sends the events out on a 64-bit
valid/ready link. It also serves a register port on its own clock, runs March C- memory BIST
on all 24 macros and gives access to 36 scan chains.

.. list-table:: Names
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Name
   * - Partition level, module and sign-off configuration
     - ``prx_channel``
   * - Top level, module and sign-off configuration
     - ``prx_top``
   * - Partition instances, west to east
     - ``u_channel_0`` to ``u_channel_7``
   * - Core clock, 677.6 ps
     - ``clk``
   * - Register clock, 4.0 ns, asynchronous to ``clk``
     - ``reg_clk``
   * - Resets, active low
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - Modes
     - ``func``, ``shift`` (scan shift at 100 MHz on every clock)
   * - Sizing parameter
     - ``FFE_TAPS`` = 3, set at trial synthesis (run record Sizing the partition)
   * - History macros
     - ``fakeram_256x64`` as ``u_hist_even`` and ``u_hist_odd``
   * - Error log macro
     - ``fakeram7_256x32`` as ``u_error_log``

The targets come from the requirements and are held in the sign-off limits of each level.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 677.6 ps (1.4757 GHz), 18 symbols per cycle and channel
   * - Register clock ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
   * - Scan shift
     - 10 ns on both clocks in mode ``shift``
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV
   * - Hold
     - SS and FF, with 5% OCV
   * - Clock uncertainty
     - 20 ps setup, 8 ps hold
   * - Port budgets at the top
     - 300 ps input delay on the ``adc*`` inputs and 300 ps output delay on ``adc*_phase``,
       340 ps on the event link and ``ev_ready``, 1.6 ns in and out on the register port
   * - SLVT share
     - at most 35% of the cells at each level, LVT unrestricted
   * - Partition utilization
     - 66%
   * - Channels between partitions
     - at most 10 um wide
   * - Static IR drop
     - at most 3% per rail at 1.25 times peak-workload power, 1% to the partition and 2% to
       the top
   * - DFE decision carry
     - closes in one cycle
   * - Timing loop
     - at most 14 cycles
   * - Cells
     - about 37,000 per partition and 28,000 at the top (sign-off ceilings 74,000 and
       56,000)
   * - ``FFE_TAPS``
     - 3 (2 to 7 accepted), set at trial synthesis, which gave the partition 35,868 cells at 3
       taps and 38,479 at 4

The symbol rate does not depend on ``FFE_TAPS``. It moves the cell count most, so trial
synthesis sets it to the value whose partition comes nearest 37,000 cells.


Conventions and number formats
==============================

Every value is an integer. Two's complement values are written as signed. Floor division and
the arithmetic right shift ``>>>`` round toward minus infinity, so ``-5 >>> 1`` is ``-3``.
``sgn(v)`` is a one-bit value that is 1 when ``v < 0``, so zero counts as positive. A symbol is
carried as a two-bit code 0 to 3, and ``lev(c) = 2c - 3`` gives its level -3, -1, +1 or +3.
Stages are numbered from the sample port register (stage 0), and ``s<k>`` names the register
written at the end of stage ``k``. Lane 0 is the earliest symbol of a cycle.

A UI is one symbol period, and the ADC takes one sample per UI. A grid sample is one
eighteenth of a ``clk`` cycle (37.6 ps), the unit of the ADC's reference grid. The two differ
by the input's frequency offset, at most 5,000 ppm.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 28 10 22 40

   * - Quantity
     - Bits
     - Format
     - Unit or meaning
   * - Sample ``x``, lane ``k`` at ``adc_data[6k+5:6k]``
     - 6
     - signed
     - ADC LSB
   * - Neighbour difference ``d``
     - 7
     - signed
     - ADC LSB
   * - Phase ``P``, trim ``T``
     - 16
     - unsigned, modulo one UI
     - 2^-16 UI
   * - Residue ``r``
     - 16
     - signed
     - 2^-16 UI, -0.5 to just under +0.5 UI
   * - Window select ``p = 18 - r[15]``
     - 1
     - ``r[15]`` selects
     - 17 or 18 samples
   * - ``mu = r[15:10]``
     - 6
     - unsigned
     - 1/64 UI
   * - Command ``cmd``, word phase ``adc_word_time[5:0]``
     - 6
     - unsigned, modulo one UI
     - 1/64 UI
   * - Word time ``adc_word_time``
     - 16
     - unsigned, modulo 1,024 grid samples
     - 1/64 grid sample
   * - Frequency ``freq``
     - 24
     - signed
     - 2^-24 UI per cycle
   * - Phase step, lead
     - 17, 16
     - signed, the step clamped to -32768 to 32767, the lead modulo one UI
     - 2^-16 UI
   * - Interpolated point ``z``
     - 8
     - signed
     - 1/4 ADC LSB
   * - FFE coefficient ``c_k`` (used value)
     - 8
     - signed
     - 1/64, so 64 is a gain of one
   * - DFE tap ``h1`` (used value)
     - 8
     - signed
     - units of ``y``
   * - LMS accumulator
     - 18
     - signed
     - 10 fraction bits below the used value
   * - Equalized sample ``y``
     - 12
     - signed
     - units of ``z``
   * - DFE-corrected sample ``q`` and error ``e``
     - 14
     - signed
     - units of ``y``
   * - Slicer level ``L``
     - 8
     - unsigned
     - units of ``y``
   * - Mueller-Muller term ``mm``
     - 17
     - signed
     -
   * - Phase detector sum ``pd``
     - 22
     - signed
     -
   * - Codeword number ``cw_num``
     - 17
     - unsigned, wraps
     -
   * - Codeword count
     - 8
     - unsigned, saturates at 255
     - errored RS symbols
   * - Event time
     - 10
     - unsigned, modulo 1,024
     - grid sample
   * - Time stamp
     - 48
     - unsigned, modulo 2^48
     - grid sample

Only the LMS accumulators, ``freq``, the phase step and the codeword count saturate, as their
sections say. Every other value fits its width without saturation. For example, ``y`` stays
within 12 bits because seven taps of at most 128 times 128, shifted by 6, give at
most 1,792.


Channel pipeline
================

The channel is a pipeline of eleven stages. Every stage behind the interpolator carries a
valid bit, and state that advances per symbol holds in a cycle without valid data.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - Sample port register: 108 data bits, the word time, the drop mark and ``s0_valid``.
   * - 1
     - Residue of ``P`` against the middle word's phase, two-way window select, neighbour
       differences, ``mu`` registered with them.
   * - 2
     - Linear interpolation of 19 points, 8-bit results.
   * - 3
     - FFE Booth radix-4 recoding and the first carry-save levels for all taps of a lane.
   * - 4
     - FFE last carry-save levels and carry-propagate add, giving ``y(i)`` for 18 lanes.
   * - 5
     - DFE candidate slicing, four candidate decisions per lane.
   * - 6
     - DFE decision carry across the 18 lanes.
   * - 7
     - DFE-corrected samples, error signs, Mueller-Muller terms. The pattern checker runs
       beside it on the decisions of stage 6. The LMS updates its accumulators from ``s7``.
   * - 8
     - Partial sums of the Mueller-Muller terms. RS symbols, codeword counts, history and
       error log.
   * - 9
     - Phase detector sum ``pd``. Threshold and event.
   * - 10
     - Loop filter and phase accumulator in one step. The event of ``s9`` goes to the port
       register in the same cycle. The ADC phase command is formed beside it, outside the
       timing loop.

Channel event latency
---------------------

Take a window whose middle word is on the channel's ``adc_data`` with ``adc_valid`` high in
cycle ``c``, and let the next word follow in cycle ``c+1``. The middle word is in ``s0`` in
cycle ``c+1`` and in the window from ``c+2``, and the window fires in ``c+2``, when the next
word is in ``s0``. The cycles of its symbols are:

.. list-table::
   :header-rows: 1

   * - Register
     - ``s1``
     - ``s2``
     - ``s3``
     - ``s4``
     - ``s5``
     - ``s6``
     - checker
     - ``s8``
     - ``s9``
     - ``ev_valid``
   * - Holds the window in cycle
     - c+3
     - c+4
     - c+5
     - c+6
     - c+7
     - c+8
     - c+9
     - c+10
     - c+11
     - c+12

An event caused by a symbol of that window is therefore on ``ev_valid`` and ``ev_data`` in
cycle ``c+12``, and a queued second event (see *Thresholds and events*) in ``c+13``. An empty
cycle after the middle word delays the fire, and every step after it, by one cycle. The
latency depends neither on the window select nor on drops.

Loop latency
------------

The timing loop runs from the capture of the oldest sample used to the updated phase register.
The middle word of the window above is captured at the end of cycle ``c``, and the phase
update computed from that window's ``pd`` is written at the end of cycle ``c+11``. With
``p = 18`` the oldest sample used is the middle word's lane 0, so the loop takes 11 cycles.
With ``p = 17`` it is the previous word's lane 17, captured a cycle earlier, and the loop
takes 12. These counts assume a word in every cycle, because an empty cycle only holds the
window and adds no stage. The requirement allows 14 cycles, so at most two stages can be added
anywhere in the loop. A testbench assertion measures the count and fails above 14.

Time stamps
-----------

A time stamp is a time on the ADC's reference grid, in whole grid samples, modulo 2^48. The
grid is locked to ``clk`` at 18 grid samples a cycle, and its time at the ADC is ``18*cc`` at
the start of cycle ``cc``, where ``cc`` is the top's 48-bit cycle count, 0 in the first cycle
after the synchronized reset. The ADC interface must keep the grid so (see *Eeklo-PRX
integration notes*). Stamps then count time, and they do not move with empty cycles, with the
crossing's changing delay or with the ADC's turns. The top routes the ADC ports straight to
the partitions, so a cycle at the top's pins is the same cycle at the channel's.

The partition gives each event the 10-bit grid time of its symbol (see *RS symbols and
codewords*). The top extends it in the cycle ``cc`` in which the event arrives at slice N from
channel N's event pipeline of ``D`` stages. It first forms the estimate

``E = 18 * (cc - 12 - D - ADC_DELAY[N])``  (modulo 2^48)

where 12 is the channel's event latency counted from the cycle in which the window's middle
word was on ``adc_data``, and ``ADC_DELAY[N]`` is slice N's copy of channel N's
``ADC.delay``. The stamp is the value ``S`` whose low 10 bits are the event's time and which
lies nearest ``E``, with ``S - E`` in -512 to 511. A queued second event arrives a cycle later
with its own time and is stamped by the same rule.

For example, with ``D = 2`` and ``ADC_DELAY[N] = 3``, an event that arrives in cycle 415 has
``E = 18 * 398 = 7,164``, whose low 10 bits are 1,020. If its symbol is lane 11 of a window
whose time is 1,022, the event's time is ``(1,022 + 11) mod 1,024 = 9``. The values with low
bits 9 around ``E`` are 6,153 and 7,177, and only the second is within reach (``S - E = 13``),
so the stamp is 7,177.

The stamp is exact while ``E`` lies within 512 grid samples (28 cycles) of the symbol's grid
time. An ``ADC_DELAY`` a few cycles off, empty cycles and the crossing's delay move ``E`` by
a few tens of grid samples, so they do not change a stamp. The grid time given to a symbol
lies 0 to 2 grid samples before its interpolated point, depending on the channel's phase and
residue, and the lanes drift against the grid across a word. Two channels fed the same signal
therefore stamp an event alike to within two grid samples, whatever their phases, latencies and
empty cycles. Waiting in a buffer, a trunk stage or the FIFO does not change a stamp.


Sampling and window
===================

With one sample per symbol, a linear interpolator can only apply a small phase. Between two
samples taken half a UI either side of a symbol centre it gives
``0.25*a(i-1) + 0.5*a(i) + 0.25*a(i+1)`` for symbol values ``a``, which closes the PAM4 eye,
and at 5,000 ppm a sampling clock left free slides a whole UI past the symbols in 11 cycles. We
therefore steer the ADC's sampling clock to follow the recovered phase ``P``, and the
interpolator applies only the residue between ``P`` and the phase at which each word was
sampled.

ADC interface
-------------

In every cycle the channel drives the command ``adc_phase`` (6 bits, 1/64 UI, modulo one UI)
from its command register at the south edge. The ADC takes a new command only at the start of
one of its own words, so that the 18 samples of a word share one phase, and it turns its
sampling clock the shorter way round to it. The channel never asks for more than 8/64 UI in a
cycle (see *ADC phase command*).

The ADC's reference grid is locked to ``clk`` at 18 grid samples a cycle. With each word the
ADC interface gives ``adc_word_time``, the grid time of the sampling instant of the word's
lane 0 in 1/64 grid sample, modulo 1,024 grid samples. Bits ``[15:6]`` are whole grid samples
and bits ``[5:0]`` are the command the word was sampled at.

The words cross into ``clk`` inside the ADC interface. When the symbol rate is below 18 times
the ``clk`` frequency, some cycles bring no word (``adc_valid`` low), and the window holds in
them. When it is above, the crossing would overflow now and then. It then drops one sample at a
word boundary and raises ``adc_skip`` with the next word, whose lane 0 therefore follows a
missing symbol. ``adc_word_time`` and ``adc_skip`` are meaningful only with ``adc_valid``
high.

In every cycle with ``adc_valid`` high, stage 0 loads ``s0_data``, ``s0_time`` and ``s0_skip``
(these registers are clock-gated on ``adc_valid``). ``s0_valid`` is ``adc_valid`` while the
channel is enabled, that is while ``CTRL.chan_en`` is set, no BIST runs and the partition is
out of reset. Stage 0 also registers one pulse for each marked word and one for each cycle
without a word while the channel is enabled, which ``SLIPS`` and ``EMPTY`` count.

For example, at 5,000 ppm below the nominal rate the ADC delivers 0.995 words a cycle, so about
one cycle in 200 is empty. At 100 ppm above it the crossing gains 0.0018 samples a cycle and
drops one sample in about 556 cycles.

Window and fill
---------------

The window holds 21 samples: lane 17 of the previous word (``old17``), the middle word
(``mid_data``, with ``mid_time`` and ``mid_skip``) and lanes 0 and 1 of the sample port
register. As a vector, ``W[17]`` is ``old17``, ``W[18..35]`` are lanes 0 to 17 of
``mid_data`` and ``W[36..37]`` are lanes 0 and 1 of ``s0_data``. A cycle with ``s0_valid``
high *fires*: ``old17`` takes lane 17 of ``mid_data``, and the middle word takes the data,
time and mark of ``s0``. Without fire the window holds.

After reset, and whenever the channel is disabled, the fill count clears. The first two fired
words then only fill the window. They give ``s1_valid = 0`` and no trim update, and the window
registers need no reset for this reason. Every later fire *produces*: it gives 18 symbols.

Residue and window select
-------------------------

In a producing cycle, stage 1 takes the residue of ``P``, as it is in that cycle, against the
middle word's phase:

``r = P - {mid_time[5:0], 10'b0}``  (16 bits, modulo 2^16, read as signed)

so ``r`` lies between -0.5 UI and just under +0.5 UI. The window select and the fraction both
come from this one value:

``p = 18 - r[15]``,  ``mu = r[15:10]``

``p`` is 17 for a negative residue and 18 otherwise, and ``mu`` is the residue modulo one UI,
rounded down to 1/64 UI. Stage 1 takes ``x[k] = W[p+k]`` and ``d[k] = W[p+k+1] - W[p+k]`` for
``k = 0..18``, registers ``mu`` with them and sets ``s1_valid``. So ``p = 17`` uses
``W[17..36]`` and ``p = 18`` uses ``W[18..37]``. The 19th point is the next cycle's lane 0,
which lane 17 needs as its FFE precursor and the LMS needs as an operand. Because the word's
own phase is subtracted, a turn of the ADC's clock cancels out, and the interpolated phase is
``P`` whatever phase the word was sampled at.

Stage 1 also registers the grid time of lane 0's point, ``s1_time = mid_time[15:6] - r[15]``
(whole grid samples, modulo 1,024).

Two examples:

- ``P = 0x2340`` (9,024) and a middle word sampled at phase 9 (9,216) give ``r = -192``, about
  -0.003 UI. Then ``p = 17`` and ``mu = 63``, and lane ``k`` lies 63/64 of the way from
  ``W[17+k]`` to ``W[18+k]``.
- ``P = 0x0100`` (256) and phase 62 (63,488) give ``256 - 63,488``, which is +2,304 modulo
  2^16, or 0.035 UI. Then ``p = 18`` and ``mu = 2``. ``P`` has just passed a whole UI and the
  ADC has not, and the modular residue sees them 0.035 UI apart.

A residue that passes half a UI turns to the other sign, and ``p`` and ``mu`` then move every
lane by one symbol with no mark to say so. The command's lead and trim keep ``r`` near zero to
avoid this unmarked slip. ``p`` and ``mu`` always come from the same ``r``, because a select
taken from one value and a fraction from the next would also move every lane by one UI for a
cycle.

Marked drops
------------

The word before a marked word is interpolated while the marked word is in ``s0``, so that
earlier cycle's 19th point is the marked word's lane 0, one symbol too far on. The mark is
therefore carried back, and stage 1 registers two flags with every produced window (both reset
to 0):

- ``s1_pre_slip = s0_skip`` (called E): the next word is marked, so this cycle's 19th point is
  one symbol too far on.
- ``s1_slip = mid_skip`` (called M): this cycle's word follows the missing symbol.

Both flags and ``s1_time`` travel with the valid bit to stage 7. The checker takes them at
stage 6, and the LMS and the detector at stage 7. A drop costs the E and M cycles. Both are
unchecked, the checker's generator steps past the missing symbol in the M cycle (see *Marked
drops in the checker*), and the E cycle's lane 17 and the M cycle's lane 0 are kept out of the
LMS and detector sums. Lock and the codeword window survive, the drop raises no event by
itself, and ``SLIPS`` and ``UNCHECKED`` count it. At 100 ppm above the nominal rate, one drop
in about 556 cycles leaves 37 of every 10,008 symbols unchecked (0.37%).

Specified input range
---------------------

The specified input is a PAM4 stream whose symbol rate lies from 5,000 ppm below to 100 ppm
above 18 times the ``clk`` frequency (26.5625 GBd), down-spread SSC over that range included.
On a clean channel, one without noise or injected errors whose eye the FFE and DFE open, every
checked symbol is decided without error once the checker has locked, and no event is raised.
Below the nominal rate the channel sees empty cycles and no drops, and above it marked
drops.

Note that the 18 samples of a word share one phase, while the symbols run at their own rate.
At 5,000 ppm the symbols drift by ``17 * 0.005 = 0.085`` UI across a word against the samples.
The loop centres the word on ``P``, which leaves lanes 0 and 17 about 0.04 UI either side of
their symbol centres.


Interpolation
=============

Stage 2 forms 19 points per cycle:

``z[k] = 4*x[k] + ((mu * d[k]) >>> 4)``,  ``k = 0..18``

``z`` is ``4*(x[k] + (mu/64)*d[k])`` rounded down, in units of a quarter LSB, and always fits
8 bits because it lies between two samples. For example, ``x = 10``, ``x[k+1] = 14`` and
``mu = 32`` give ``z = 40 + (128 >>> 4) = 48``, which is 12 LSB. ``s2`` holds the 19 points
with ``s2_valid``, the time and the two drop flags.


Feed-forward equalizer
======================

The FFE has ``FFE_TAPS`` taps per lane. Tap 0 is the precursor, tap 1 the main cursor and taps
2 and up are postcursors. The operand of tap ``k`` for lane ``i`` (``i = 0..17``) is
``u(i+1-k)``, where ``u(j) = z[j]`` of ``s2`` for ``0 <= j <= 18`` and ``u(j) = zprev[18+j]``
for ``j < 0``. ``zprev[0..17]`` holds ``z[0..17]`` of the previous valid stage-2 cycle and is reset
to 0.

``y(i) = (sum over k of c_k * u(i+1-k)) >>> 6``

For example, with six taps lane 17 takes its precursor from ``z[18]`` and lane 0 takes its
last postcursor from ``u(-4) = zprev[14]``. The coefficients ``c_k`` are the broadcast
registers of the LMS, read in stage 3. The products are Booth radix-4 with the compression
split between stages 3 and 4, so that neither stage needs SLVT across the array (see *Timing
budgets*). ``s4`` holds ``y(0..17)``, the valid bit, the time and the drop flags, and the
signs of the ``17 + FFE_TAPS`` operands travel alongside for the LMS.


LMS adaptation
==============

The coefficients and ``h1`` are adapted by sign-sign LMS in every cycle in which ``s7`` is
valid and ``CTRL.adapt_en`` is set. Each lives in an 18-bit accumulator whose bits ``[17:10]``
are the used value, so there are 10 fraction bits below it. With plain 8-bit updates the seven
cycles from a coefficient read in stage 3 to its effect on the accumulator would make a
converged coefficient swing by several LSB, which costs a large part of the outer eye and can
flip the sign of a small precursor. With the fraction bits and the reset step of 4, one update
moves a coefficient by at most ``18*4/1024 = 0.07`` LSB.

For each tap ``k`` with its bit set in ``LMS.mask``:

``S_k = sum over i of (sgn(e_i) XOR sgn(u(i+1-k)) ? -1 : +1)``

``acc_k <= sat18(acc_k - S_k * LMS.step)``

and for ``h1`` with its mask bit set:

``S_h = sum over i of (sgn(e_i) XOR sgn(lev(d(i-1))) ? -1 : +1)``

``acc_h1 <= sat18(acc_h1 + S_h * LMS.step)``

``sat18`` clamps to ``[-2^17, 2^17 - 1]``. ``e_i`` and ``d(i-1)`` are those of stage 7, and
the operand signs are those that travelled with the data from stage 3.

With four or more taps (``FFE_TAPS`` above 3), tap 2 takes the previous decision in place of
its operand when two conditions hold in the cycle: the checker is locked (the flag that the
loop filter reads) and the main tap's mask bit is clear. Its term is then
``sgn(e_i) XOR sgn(lev(d(i-1))) XOR s``, where ``s`` is the main tap's sign as the detector takes
it (see *Mueller-Muller detector*). The operand ``u(i-1)`` also carries the next symbol through
the line's precursor, so the gain error that a held main tap leaves drives tap 2 through it. The
decision carries no such share, and once the checker has locked it is the right symbol. Before
lock, and while the main tap adapts and takes up the gain error itself, tap 2 keeps its operand,
and so does it at three taps, where the second postcursor bounds the walk (see
*Mueller-Muller detector*).

Around a marked drop two terms are left out of every ``S_k`` and of ``S_h`` (they add 0
instead of +1 or -1): lane 17's term in a cycle flagged E, whose precursor operand is one
symbol too far on, and lane 0's term in a cycle flagged M, whose postcursor operands come
from before the missing symbol.

A register write to a coefficient or to ``H1`` loads the accumulator with the written value
shifted left by 10, and wins over an update in the same cycle. At reset the main tap's
accumulator is ``64 << 10`` (a gain of one) and every other accumulator, ``h1`` included, is
0.

Broadcast
---------

A single register cannot drive the multipliers of 18 lanes in one cycle, so every coefficient
goes through a broadcast register per group of six lanes (lanes 0 to 5, 6 to 11, 12 to 17),
and ``h1`` likewise. In every cycle ``cb_k <= acc_k[17:10]`` and ``hb <= acc_h1[17:10]``. An
accumulator written at the end of cycle ``t`` reaches the broadcast registers at the end of
``t+1`` and is used by stage 3 (coefficients) or stages 5 and 7 (``h1``) from cycle ``t+2``.
The broadcast registers reset to the accumulators' reset values. The adaptation loop is not
part of the timing loop, so these stages cost nothing there. The detector tap ``g`` (see
*Mueller-Muller detector*) has one register set of its own, loaded in the same cycle as ``hb``,
because it drives only the detector's row selects.

Mask
----

By default the postcursor taps (``k >= 2``) and ``h1`` adapt, and the precursor and main taps
are held. The main tap holds the gain, so that the slicer level register sets the expected
level. The precursor tap is held because the timing loop settles where the equalized
precursor and postcursor of the pre and main taps alone reach the difference they had when the
loop closed (see *Mueller-Muller detector*). If the LMS adapted the precursor too, both loops
would act on the same quantity and could walk the phase and the taps together.


Decision feedback equalizer
===========================

The DFE has one tap and is unrolled over the 18 lanes.

Stage 5 slices each lane against the four possible previous symbols. For previous code ``c``
in 0 to 3, with ``q = y(i) - h1 * lev(c)``, the candidate decision is 3 if ``q >= 2L``, 2 if
``0 <= q < 2L``, 1 if ``-2L <= q < 0`` and 0 if ``q < -2L``. That is 12 thresholds per lane.
``h1`` is the broadcast ``hb`` and ``L`` is ``SLICER.level``. For example, with ``L = 32`` and
``h1 = 8`` a lane whose previous symbol was +3 decides 3 for ``y >= 88``.

Stage 6 resolves ``d(i) = map_i(d(i-1))`` for all lanes, where ``d(-1)`` is ``dprev``, the
register that holds ``d(17)`` of the last valid cycle (reset 0). The RTL composes the
four-entry maps as a parallel prefix over the 18 lanes (five levels of 4:1 selection) and
applies the result to ``dprev``. Only the two-bit ``dprev`` closes a loop, and it closes in
one cycle. A ripple through 18 lanes would need about 18 selector delays, which do not fit the
cycle at SS. ``s6`` holds ``d(0..17)``, the ``d(-1)`` that was used, ``y``, the valid bit,
the time and the drop flags. A testbench assertion checks that ``dprev`` follows the
decisions of the previous valid cycle.


Mueller-Muller detector
=======================

Stage 7 recomputes the DFE-corrected sample and the error of each lane:

``q_i = y(i) - h1 * lev(d(i-1))``

``e_i = q_i - L * lev(d(i))``

The phase detector uses its own tap ``g`` in place of ``h1``:

``m_i = y(i) - g * lev(d(i-1))``

``mm_i = m_i * lev(d(i-1)) - m_(i-1) * lev(d(i))``

``h1`` and ``g`` are the broadcast values read in stage 7, and for lane 0, ``d(-1)`` is the
one from ``s6`` and ``m_(-1)`` is ``mprev``, the ``m_17`` of the last valid stage-7 cycle
(reset 0). The mean of ``mm_i`` is ``5 * (h_1 - h_-1 - g)``, where ``h_1`` and ``h_-1`` are
the first postcursor and precursor of ``y`` and 5 is the mean of ``lev(d)^2``, so the mean of
the sum over 18 lanes is ``90 * (h_1 - h_-1 - g)``.

``g`` is formed in the LMS block from a target ``T`` and a share of the first postcursor FFE
tap, taken with the main tap's sign: ``h = (s * cb_2) >>> n``, where ``n`` is 1 (half) while
``SLICER`` is 32 or more and 2 (a quarter) below, and ``s`` is -1 when the main tap's
accumulator register ``acc_1`` is negative (its bit 17 set) and +1 otherwise (``h`` is 0 with
fewer than three taps). ``SLICER`` is taken as it stands in the cycle. ``T`` is a 15-bit register
in steps of 1/64, whose upper 9 bits are the target's integer part ``Ti`` and lower 6 its
fraction ``Tf``. The target loads while the loop is open with the channel enabled
(``CTRL.cdr_en`` 0 and ``CTRL.chan_en`` 1) and, until the loop has first closed after reset,
while the channel is disabled. In such a cycle, while the target calibrates (the checker is
locked, by the flag that the loop filter reads, and ``CTRL.adapt_en`` is set), ``T`` steps by
one (1/64) up when the ``pd`` of ``s9`` is positive and down when it is negative, stopping at
the ends of its range, and holds on an empty ``s9`` or a ``pd`` of 0. Otherwise it loads
``(hb_next - h) * 64``. In every other cycle ``T`` holds. A 6-bit dither register ``D`` adds
``Tf`` in every cycle, modulo 64, and its carry ``c`` is set in ``Tf`` of every 64 cycles. The
register ``g`` loads ``hb_next`` while the loop is open (``CTRL.cdr_en`` is 0 or the channel is
disabled) and the target does not calibrate, and otherwise ``Ti + h + c``, clamped to -128 to
127, where ``hb_next`` and ``cb_2`` are the values that the broadcast registers load in the
same cycle and ``Ti`` and ``c`` come from the registers as they stand. ``s`` comes from the
register ``acc_1`` as it stands, one cycle behind those values, so in the cycle in which a write
changes the main tap's sign ``g`` is still formed with the old sign. ``T`` and ``D`` reset to 0.
A flag ``clamped`` loads with ``g``: set when ``g`` is formed from ``Ti`` and ``Ti + h + c``
lies outside -128 to 127, and the loop filter reads it in the next cycle (see *Loop filter and
phase accumulator*).

The target that ``g`` has when the loop closes holds through a disable and enable. A channel
brought up once and then disabled and enabled again, with or without its taps and ``H1``
written back, locks where it locked before. Until the first closing after reset, ``H1`` written
with the channel disabled sets the target. With adaptation off ``g`` equals ``h1`` while the
loop is open, and the loop closes with ``Ti = hb - h``, as software wrote them.

The reason is that a linear interpolator at one sample per symbol hides the early side of the
symbol from a detector that uses the adapted ``h1``. Sampling early mixes in the previous
sample, which changes only the postcursor and the main cursor, and the LMS cancels the
postcursor as it grows. With ``g = h1`` the loop saw almost no restoring force on the early
side and walked off the eye on an adapted lossy line. Holding the target when the loop closes
keeps the postcursor change visible. The loop therefore settles where the postcursor less the
precursor of the pre and main taps equals its value at the time the loop closed. Software sets
that point through ``H1`` and ``PHASE_INIT`` before the loop first closes, or by adapting with
the loop open at a known good phase.

The target calibrates because ``hb - h`` alone would not hold the phase at which the loop
closes, for two reasons. It leaves out the line's precursor ``h_-1``, which the held precursor
tap does not cancel, and it takes ``h1`` and tap 2 as they stand in one cycle, while the
sign-sign LMS dithers them by a step around their mean. On the reference line a step of ``g``
moves the lock point by about 0.07 UI, and a lock point 0.06 to 0.12 UI early leaves too little
of the eye for the loop's lag under the specified SSC. While the target calibrates, the mean
of ``pd`` goes to 0 at the phase that the loop holds open, with ``g`` between integer steps
through the dither, and the closed loop then keeps that phase. A ``pd`` of exactly 0 leaves
``T`` alone, so a line without intersymbol interference keeps ``Ti = hb - h`` exactly. The
target settles within about 64 cycles a step, and the bring-up of the integration notes
adapts for 600 cycles after lock, which is enough. The dither's carry adds a pattern of one
step to ``g`` that the loop filter averages out.

Tap 2 and ``h1`` share the first postcursor, and the LMS leaves their split free. With the main
tap held, a line whose sampled main cursor is not exactly the slicer level (a level other than
8 LSB, or lanes off the peak under a frequency offset) leaves a gain error that the LMS can
only work on through tap 2's small share of the main cursor, so tap 2 and ``h1`` can walk
along their shared postcursor. A step of tap 2 moves the postcursor of ``y`` by about ``L / 64``
a level, where ``L`` is the line's level (half a step at 32 a level, three eighths at 24), and
``SLICER`` is set to ``L``. ``g`` follows half of a step at ``SLICER`` 32 and above and a
quarter below, so a walk still moves the lock point a little. With taps beyond tap 2, the later
taps would take up what tap 2 adds at the second postcursor and leave the walk unbounded, so
the LMS adapts tap 2 on the decision once the checker has locked (see *LMS adaptation*), which
leaves the walk no drive. At three taps the second postcursor bounds it. Read at the SSC's
bottom turning point and at the end of one period after the bring-up, tap 2 stood within one
step of its value at the closing on every line that the timing-loop sweeps run at 7 taps and on
the reference line at 3 taps, and within 5 steps on the line of review case 2 (cursors 0.04, 1,
0.3 and 0.05 at 7 LSB a level) at 3 taps (record *loop_closing*).

Sampling late gives a larger precursor and a smaller postcursor, a negative ``pd`` and a step
toward earlier samples. When decisions are wrong the term ``-g * lev(d(i-1))^2`` no longer
cancels, so a burst of errors moves ``pd`` by about ``-90 * g`` a cycle and pushes the phase
early.

The sign is needed because an inverted line set up with negated taps (see *Line polarity*)
runs with every FFE tap reversed. With a negative main tap a step of tap 2 moves the
postcursor of ``y`` the other way, so ``g`` must move the other way too. Taken with its own
sign on both polarities, as in release 1.0, the inverted line's timing loop settled about a
third of a UI from the symbol centre (release 1.0 erratum, record *workload_cause*). The tap
is negated before it is shifted, because the shift rounds down, so that twin lines round alike.

As an example, take twin lines with ``hb = 8`` on both, at ``SLICER`` 32. The upright one has
``cb_1 = 68`` and ``cb_2 = -7``, so ``h = -7 >>> 1 = -4``. The inverted one has ``cb_1 = -68``
and ``cb_2 = 7``, so ``s = -1`` and ``h = -4`` too. With the loop open and adaptation off both
have ``g = 8``, and both loops close with ``Ti = 12``. If tap 2 then moves two steps away from
zero, to -9 and 9, ``h`` becomes -5 on both lines and both detectors see ``g = 7``. With the
tap's own sign the inverted line would have closed with ``Ti = 8 - 3 = 5`` and then seen
``g = 5 + 4 = 9``, a change of the wrong sign.

Stages 8 and 9 add the 18 terms into the 22-bit ``pd``, which ``s9`` holds with its valid
bit. Around a marked drop, ``mm_17`` of a cycle flagged E and ``mm_0`` of a cycle flagged M
count as 0 in ``pd``, for the same reasons as in the LMS, while ``mprev`` and ``dprev`` update
as usual.


Loop filter and phase accumulator
=================================

Stage 10 runs in every cycle and writes ``P`` and ``freq``:

``prop = (2 * pd) >>> (boosted ? max(LOOP.kp_shift - 2, 0) : LOOP.kp_shift + 1)``

``intg = pd >>> ((tracking && !boosted) ? LOOP.ki_shift : max(LOOP.ki_shift - 2, 0))``

``step = clamp((produce ? freq >>> 8 : 0) + (s9_valid ? prop : 0), -32768, 32767)``

If ``CTRL.cdr_en`` is 0 or the channel is disabled, ``P`` is loaded with ``PHASE_INIT`` and
``freq`` with 0. Otherwise ``P <= P + step`` (modulo 2^16), and in a cycle with ``s9_valid``
``freq`` loads ``freq + delta``, clamped to ``FREQ_MIN`` (-65,536, 217 ppm above the nominal
rate) and ``FREQ_MAX`` (1,638,400, 5,425 ppm below it), or to FREQ's full range (-8,388,608 to
8,388,607) while ``clamped`` is set, where ``delta`` follows the acquisition state below, the
first row that applies:

.. list-table:: Frequency update
   :header-rows: 1
   :widths: 16 54 30

   * - State
     - Condition
     - ``delta``
   * - Clamped
     - the detector tap ``g`` was clamped (``clamped`` set)
     - ``intg``
   * - Tracking
     - the checker is locked, or its last outcome was a polarity mismatch
     - ``intg``
   * - Clean
     - not tracking, and a clean or mismatched checker cycle since the last errored one
     - ``intg``
   * - Holding
     - not tracking, no clean cycle since the last errored one, and fewer than ``HOLD``
       cycles with ``s9_valid`` since tracking ended or the loop closed
     - 0
   * - Searching
     - not tracking, no clean cycle since the last errored one, after the hold
     - ``+2048`` or ``-2048``

With the detector tap clamped, the lock point lies beyond the detector's reach and ``pd``
carries a bias even on right decisions; ``freq`` then integrates it in every cycle with a word
and runs to a rail of its full range, which shows the fault in ``FREQ``. With the specified
``H1`` and taps the tap does not clamp.

``produce`` is the fire of a window past the fill (see *Window and fill*), in the same cycle.
The frequency part goes with the fire and the proportional part with ``s9``. ``P`` is the
phase of the word being fired, and the symbols' phase against the grid moves by ``freq >>> 8``
with every word, not with every cycle. Added at ``s9``, the frequency part would lag the fires
by the pipeline, so that each empty cycle left ``P`` one step ahead of the words for the eight
windows until the gap reached ``s9`` (0.09 UI at 5,000 ppm). With it at the fire, an empty
cycle holds ``P`` exactly while the window holds.

Acquisition
-----------

The frequency integrates ``pd`` only on right decisions. While the checker's decisions are
wrong, the detector's term ``-g * lev(d(i-1))^2`` no longer cancels and ``pd`` carries a bias
of about ``-90 * g`` a cycle, which an integrator would turn into a frequency of the wrong
sign. The loop filter therefore takes the outcome of each checker cycle, registered once on
its way from the checker: clean (no bit in error), a polarity mismatch (the constant
difference of a line of the other polarity, see *Seeding and lock*), or errored (checked and
neither, or all-zero). Unchecked cycles are none of these. ``clean_run`` counts clean and
mismatched outcomes since the last errored one (up to 255), and cycles without a word count as
nothing.

A channel enabled with the loop closed, or that loses lock, first holds its frequency, for
``HOLD`` cycles with a word: 256 after an enable and 1,024 after a loss of tracking, when the
frequency was right. The hold does not age while software freezes the loop with both shifts of
``LOOP`` at 16 or more, as release 1.1's polarity procedure does (see *Line polarity*). It then sweeps the specified range in steps of 2,048 a cycle with a word,
upward first and turning at ``FREQ_MIN`` and ``FREQ_MAX``, about 830 cycles for the range. As
the sweep passes the symbol rate, the phase is caught and the decisions turn clean. The sweep
stops at the first clean outcome and the frequency integrates ``pd`` until the checker locks,
at full gain at ``ki_shift`` 2 and below and at four times the normal gain above.

The proportional gain is raised (``boosted``) to eight times the normal gain, or to
``prop = 2 * pd`` at ``kp_shift`` below 2, through the shift, so that software can still freeze
the loop. It is raised in every cycle in which the loop does not
track and has not yet tracked since it closed, or has searched or held for 256 cycles since it
last tracked, and in the first 2,048 cycles of tracking; a break in tracking starts the count
again. A short hold after a loss of tracking keeps the normal gains. While the boost lasts
after lock, ``intg`` keeps the raised gain of the clean state as well. A raised proportional
gain alone leaves more of a frequency ramp to the phase, and the end of the boost then asks the
phase for more than the normal gains allow: on the top bench's SSC (1,000 ppm in 4,000 cycles),
a channel enabled at ``LOOP`` ``0x0101`` lost lock as its boost ended, until ``intg`` was raised
with it (``prx_top_tb +test=stamps``).

The checker may lock only once the decisions have settled. After an enable with the loop
closed, a search, a hold of 256 cycles or a loss of lock that the checker decided itself (at the
end of an errored block or on an all-zero cycle), the loop filter holds the checker's run at 0
(see *Seeding and lock*) until ``clean_run`` reaches 64, or 250 after a search or such a hold.
A line fault shorter than the hold leaves the taps that the LMS moved on the faulty line, and
the phase, still settling when the decisions turn clean again, so a lock from the first 32
clean cycles would count their errors. With the loop open and while software freezes the loop,
the checker locks as usual.

A ``CTRL`` write that changes ``prbs_sel`` or ``line_invert`` reseeds the checker on a line
whose taps and phase are right, so it opens a gate that a loss of lock or a hold set, in the
cycle after it acts. A loss of lock that the checker decides in the cycle in which the write
acts does not set the gate. The usual order in use is that the source changes its pattern,
the checker drops lock by itself at the end of its errored block, and software then sets
``prbs_sel``. The checker then locks from the 32 clean checked cycles after the write (see
*Line polarity*), whether its own loss came before the write or in the cycle in which it acts.
A gate that an enable with the loop closed or
a search set stays shut until its settling run has passed, whatever the writes, because the
loop is still settling then. The loop filter marks such a gate with a flag that the enable and
the search set and that clears once the gate opens. An enabling write that also changes
``prbs_sel``, or a pattern write soon after an enable, therefore locks as any enable does. A
loss of lock and such a write each reach the loop filter as a flag of their own, registered
with the checker's lock.

A channel enabled with its taps and ``H1`` at any specified rate, SSC included, locks within
about 28,000 cycles, most within a few thousand, and decides every checked symbol after its
lock without error. Over 61,440 enables of the timing-loop bench at 3 and 7 taps and at eight
rates from -5,000 to +100 ppm, with and without a change of ``prbs_sel`` in the enabling write or after it, the
median lock came 1,049 cycles after the enabling write's request, 99% came within 9,269 and the
longest took 27,031, at -100 ppm (record *loop_gate*). The 12 enables that took more than
20,000 cycles were all at -100, 0 or +100 ppm. After a line fault the channel
relocks once the gate's settling run has passed, within the same bound of the line's return. A
channel whose decisions turn clean before its hold ends relocks within a few hundred cycles,
and one whose phase slipped while the line was held holds for 1,024 cycles, searches and passes
the settling run of 250, which takes thousands. In the timing-loop bench's 64 pauses of 200 and
300 cycles at the sample value 24 on the SSC's falling slope, the channel relocked 201 to 6,241
cycles after the line's return (record *loop_closing*).

Both reset to 0. ``P`` has no integer part. Under a frequency offset it turns through whole UIs,
and the ADC's clock turns with it. Each whole UI forward leaves the ADC one sample short, which
shows as one empty cycle for every 18 such UIs, and each whole UI back gives it one sample
more, which the crossing drops. The phase accumulator register sits beside
the interpolators, and the filter input travels south to it. ``P`` is readable as ``PHASE``
and ``freq`` as ``FREQ``.

Loop gain
---------

As a first estimate, for a pulse whose precursor grows by one main-cursor amplitude per UI,
``L = 32`` and 18 lanes, ``pd`` is about ``-2,900`` per UI of timing error. The proportional
gain is then ``2900 * 2^-kp_shift * 2^-16`` per cycle. The reset values (``kp_shift`` 2,
``ki_shift`` 2) give a proportional gain near 0.011 per cycle and a damping factor near 0.8,
with the 12-cycle loop delay well inside its stability margin. By that estimate they would
follow down-spread SSC with the usual triangular modulation near 33 kHz, whose frequency
ramps by 5,000 ppm in about 22,000 cycles, with a lag of about 0.1 UI on the ramp. The bench
did not confirm it: on the bench's reference line the detector's gain is lower, and with the
reset gains the channel lost lock about 800 cycles into the ramp, with ``P`` 0.13 to 0.19 UI
behind the symbols (``prx_channel_tb +test=ssc_down`` at ``LOOP`` ``0x0202``). With
``kp_shift`` 1 and ``ki_shift`` 1 (``LOOP`` ``0x0101``) lock holds over the whole period, but
the lag at the bottom turning point, added to the drift of the lanes across a word, left one
errored symbol on lane 17. With ``kp_shift`` 1 and ``ki_shift`` 0 (``LOOP`` ``0x0001``,
``ki`` four times the reset gain, a damping factor near 0.85 by the estimate above) the run
is error-free and ``FREQ`` reaches 1,509,667 at the bottom turning point, against 1,509,949 for
5,000 ppm. Software sets ``LOOP`` to ``0x0001`` for a spread-spectrum source; the reset values
suit a source without spread.

Note that ``intg`` rounds toward minus infinity, which biases ``freq`` by half an LSB a cycle.
The loop cancels it with a mean ``pd`` of ``2^(ki_shift-1)``, which is negligible at small
shifts but walks the phase off at large ones (``ki_shift`` 18 would need a ``pd`` offset of
131,072). Keep ``ki_shift`` below about 8.


Line polarity
=============

A probe whose differential pair is swapped gives an inverted line, on which every sample has
the opposite sign. The FFE, the sign-sign LMS, the DFE, the slicer and the detector are
odd-symmetric, so on an inverted line they run as on the upright one, with the same taps,
``h1``, detector tap and phase, and their decisions are the upright line's negated. A negated
decision inverts the first of its two Gray-decoded bits and keeps the second (see *Pattern
checker*), so only the checker needs to know the polarity. Since release 1.2 software tells it
with ``CTRL.line_invert``: while the field is set, the checker takes the first bit of every
decision inverted, for seeding and for checking.

The checker sees the pattern, and can lock, when ``line_invert`` equals the line's polarity
combined with the main tap's sign:

.. list-table::
   :header-rows: 1

   * - Line
     - Main tap
     - ``line_invert`` that locks
   * - upright
     - positive
     - 0
   * - inverted
     - positive
     - 1
   * - inverted
     - negative (release 1.1's set-up)
     - 0
   * - upright
     - negative
     - 1

A channel for an inverted line is set up as for an upright one, with ``line_invert`` set in
the ``CTRL`` write that enables it. Release 1.1 set such a channel up with the main tap and the
other start taps negated (``COEF1`` ``0xC0``) and no field. That still works: the FFE negates the
line back, the taps adapt to the negated values of the upright line's taps, and the detector
tap takes its share of tap 2 with the main tap's sign (see *Mueller-Muller detector*).

An inverted line settles where its upright twin does. With the same line inverted and upright
on two channels, under any specified input (down-spread SSC at ``LOOP`` ``0x0001`` included),
once both have settled:

* ``PHASE`` differs by at most 0.07 UI (4,588 in units of 2^-16 UI). Over seeds 1 to 8 the
  polarity bench measured up to 0.041 UI with ``line_invert`` at a constant rate and 0.054 UI
  under SSC (``invert_bit``), 0.024 UI with negated taps (``ssc_inverted``, ``negated_taps``),
  and 0.059 UI from 100 cycles after one write on a running change under SSC
  (``invert_change +spread``), on release 1.3's RTL (record *loop_acquisition*);
* with ``line_invert``, taps 1 and 2 and ``h1`` of the inverted channel are within 3 steps of
  the upright one's. With negated taps, taps 1 and 2 are within 3 steps of the negated taps of
  the upright one, and ``h1`` within 3 steps of the upright one's;
* each channel counts exactly the errored symbols injected into its line.

A ``CTRL`` write that changes ``line_invert`` drops lock, as one that changes ``prbs_sel`` does,
and touches nothing else. The checker seeds from the first checker cycle after the write acts
and locks from the 34th clean checked cycle after it, within 46 cycles of the write's
``cfg_req``, plus one cycle for each cycle without a word, on a channel whose lock gate has opened since
its enable or its last search. While the lock gate still holds for an enable or a search, the checker locks once the
gate's settling run has passed (see *Acquisition*). A marked drop that falls in the run
leaves unchecked cycles, which set the run to 0, and the lock comes up to 32 cycles later (the
polarity bench's ``negated_taps`` relocked 51 and 53 cycles after the request on seeds 7 and 8,
with a drop in the run, and 35 on seeds 1 to 6). When the field is written on a running
channel, the bounds above hold from 100 cycles after the write's ``cfg_req``, at a constant rate
and under SSC (the polarity bench's ``invert_bit`` runs relocked 35 cycles after the request
and met the bounds from the 36th, on PRBS31Q and PRBS13Q). The field is a level, so a repeated
write with the same value drops nothing, and software reads back what it set.

Polarity change while running
-----------------------------

When a line's polarity changes while the channel runs, every sample changes sign at once, and so
do the equalized samples, the errors and the decisions. The sign-sign LMS, the DFE, the slicer
and the detector see the same products of signs as before. The taps, ``h1``, the detector tap,
``PHASE`` and ``FREQ`` therefore go on as they were, and the main tap keeps its sign whether it
adapts or not. Only the pattern checker sees the change. Every checked cycle is errored, so lock
is lost at the end of the block of 64 in progress, or of the next one when fewer than 32 cycles
of it remain, within 128 cycles of the change at the sample port. Until then ``ERR_SYMBOLS``
counts errored symbols and events can be raised (the bench's polarity changes counted 173 to 288
errored symbols each). After that nothing is counted, and the channel stays unlocked while its
timing loop tracks the line as one of the other polarity (see *Acquisition*), so ``PHASE`` and
``FREQ`` go on as before.

Software brings the channel back with one write: ``CTRL`` with ``line_invert`` flipped and the
other fields as they were (with ``count_clear`` too if the counts from the change are not
wanted). The LMS and the timing loop run throughout, so the channel relocks as above, within 46
cycles of the write's ``cfg_req`` unless a drop or a cycle without a word falls in the run, counts no errored symbol after that but those injected, and
meets the bounds above against an upright twin from 100 cycles after the request, under the
specified down-spread SSC as at a constant rate. The channel has no status bit that tells an
inverted line from another loss of lock, so software flips the field only on a channel that
stays unlocked while ``PHASE`` and ``FREQ`` hold. If the channel does not relock, the line was
not inverted, and a second write flips the field back.

Release 1.1 had no such field, and brought the channel back by negating every FFE tap with
register writes, one tap per write, with the LMS stopped and the timing loop frozen across the
``FFE_TAPS + 1`` writes:

1. Write ``CTRL`` with ``adapt_en`` 0 and the other fields as they were.
2. Read ``LOOP`` and ``COEF0`` to ``COEF<FFE_TAPS-1>``, and keep the values.
3. Write ``LOOP`` ``0x00001F1F``. With both shifts at 31 the detector moves ``P`` and ``freq`` by
   at most one LSB a cycle, while ``CTRL.cdr_en`` stays set, so ``P`` still follows ``freq``
   and the detector target ``T`` holds.
4. Write every ``COEF<k>`` with the negation of the value read, -128 (``0x80``) as 127. ``H1`` is
   not written, and the order of the taps is free.
5. Write the kept value back to ``LOOP``.
6. Write ``CTRL`` with ``adapt_en`` 1, and with ``count_clear`` if the counts from the change are
   not wanted.

The procedure still works, and leaves ``line_invert`` as it was. The loop must be frozen
because between the writes the FFE runs with taps of both signs and its decisions are wrong,
which at the normal gains pushes the phase a UI or a third of a UI off. At a constant rate the
channel relocks from the 34th clean checked cycle after the last tap write. A frozen loop does
not follow a spread-spectrum ramp, though. At the steepest ramp of the specified down-spread SSC
(5,000 ppm in 22,000 cycles, 68.6 LSB of ``freq`` a cycle) it falls behind by
``68.6 * N^2 / 512`` in units of 2^-16 UI after ``N`` frozen cycles, 0.064 UI for the 176
cycles of four writes, and it loses at once the share of the ramp that the proportional path
carried, so it restarts 0.08 to 0.14 UI behind. Pulling that in can cost a few errored symbols,
and events can be raised, so under spread input the specification gives the bounds only from
2,000 cycles after the restore of ``LOOP``. On release 1.3's RTL the polarity bench's
``polarity_change +spread`` run, over seeds 1 to 8 and two changes each, relocked 39 to 113
cycles after the last tap write, and counted 0 to 6 errored symbols after it (some on seeds 1, 2
and 5). One write of ``line_invert`` relocked the channel 35 cycles after the request, with no
errored symbol, at both changes of ``invert_change +spread`` on every seed.


ADC phase command
=================

The command that steers the ADC is formed from ``P`` outside the timing loop, by three
registers that are all updated in every cycle. The command register sits at the south edge
beside the ``adc_phase`` pins and drives them directly.

A word's residue is taken against a later ``P`` than the one its command came from, so the
command must lead ``P`` by the whole delay between the two. ``P`` in cycle ``t`` reaches the
target register in ``t+1`` and ``adc_phase`` in ``t+2``. The ADC delivers the first word sampled
at that command on ``adc_data`` in ``t+2+ADC_DELAY``, where ``ADC_DELAY`` is the ADC interface's
latency in cycles, which the field ``ADC.delay`` is set to. The word is in ``s0`` in
``t+3+ADC_DELAY`` and is the middle word, whose residue is taken, in ``t+4+ADC_DELAY``. The
channel's own share is therefore ``K = 4`` cycles, and over the whole delay ``P`` moves by about
``(ADC_DELAY + K) * F``, where ``F = freq >>> 8`` is the frequency part of the step.

.. list-table:: Command path
   :header-rows: 1
   :widths: 18 50 32

   * - Register
     - Update in every cycle
     - Reset and holds
   * - Lead
     - ``lead <= (ADC.delay + 4) * F``, 16 bits, modulo one UI
     - reset 0
   * - Target
     - ``target <= (P + lead + T - (hold ? F : 0) + 512) >> 10``, 6 bits, that is the sum
       rounded to the nearest 1/64 UI, modulo one UI (``hold`` under *Skip prediction*)
     - reset 0
   * - Command ``cmd``
     - ``cmd <= cmd + clamp(delta, -8, 8)`` (modulo 64), where ``delta`` is ``target - cmd``
       taken as a signed 6-bit value (-32 to 31)
     - reset 0, holds while the channel is disabled
   * - Trim ``T``
     - ``T <= T + (r >>> 6)`` (modulo 2^16) in a producing cycle, with ``r`` the residue of
       that cycle
     - reset 0, holds in every other cycle

The command therefore takes the shorter way round to the target and moves at most 8/64 UI a
cycle. The trim integrates the residue and drives its mean to zero whatever the ADC
interface's true latency, so ``ADC.delay`` only seeds it. ``ADC_PHASE`` reads ``cmd`` and
``TRIM`` reads ``T``.

At 5,000 ppm below the nominal rate, ``P`` advances by about 0.09 UI a cycle, so ``F`` is about
5,900 (``FREQ`` about 1.5 million). The target then moves by about 5.8/64 UI a cycle and the
command follows in steps of 5 or 6, inside its limit of 8. With ``ADC.delay = 3`` the lead is
``7 * 5,900``, about 41,300 or 0.63 UI. Because of the limit, a register write or an
acquisition step never turns the ADC's clock by half a UI at once. Such a turn takes four
cycles.

If ``ADC.delay`` is two cycles below the true latency, the lead falls short by ``2 * F``, and
at 5,000 ppm the residue would sit at 0.18 UI without the trim. The trim adds ``r/64`` in each
producing cycle, so it takes up such an offset with a time constant of about 64 cycles. Over
an SSC ramp ``F`` changes by 5,900 in about 22,000 cycles, and with the same two cycles of
error the trim lags behind by about 0.0005 UI.

After reset the command is 0, and it holds whenever the channel is disabled, BIST included.
Meanwhile ``P`` holds ``PHASE_INIT``, ``F`` is 0 and the trim holds, so the target is
``PHASE_INIT`` plus the trim. When the channel is enabled, the command walks to the target
within four cycles. With the channel enabled and ``CTRL.cdr_en`` at 0, ``P`` holds
``PHASE_INIT``, and the command settles at ``PHASE_INIT`` plus a trim that makes the mean
residue zero.

Skip prediction
---------------

The ADC takes one command a word, and its word starts drift against ``clk``. While the symbols
run slower than the grid, each upward wrap of the command (from 63 towards 0) moves the ADC's
framing one grid sample later, and after 18 such wraps a cycle passes in which no word starts
(a *skip*). The word after it takes a command two steps on, while its symbols are only one word
on, and every word sampled until the empty cycle that the skip causes reaches the window, and
``P`` stalls there, would carry a residue of about ``-F``: 0.09 UI at 5,000 ppm, for
``ADC_DELAY + 4`` windows in about every 200. At that residue the linear interpolator loses about
12% of the main cursor and gains 0.06 of precursor on the reference line, which was the cause of
every errored symbol of the ``ssc_down`` run before this rule.

The command path therefore mirrors the ADC's framing from its own command and takes one ``F``
off the target from the predicted skip until the gap reaches the window. Its registers all reset
to 0 and clear while the channel is disabled:

* ``slot`` (0 to 17) counts the command's wraps: up by one on an upward wrap (from 17 to 0,
  which predicts a skip), down by one on a downward wrap (from 0 to 17). A wrap is a cycle in
  which the command moves (``clamp(delta) > 0`` or ``< 0``) and its new value is below (above)
  the old one.
* A *gap* is a cycle in which the window holds after the fill (the channel enabled, the window
  filled and ``s0_valid`` low).
* A skip predicted while ``synced`` is set (a *prediction*) sets ``hold`` and restarts
  ``hold_age``, also while ``hold`` is already set. A gap clears ``hold``. Without a gap,
  ``hold`` stays set for ``ADC.delay + 9`` cycles, which ``hold_age`` counts, and then ends (a
  *time-out*). The target takes ``F`` off while ``hold`` is set.
* A gap that comes while ``hold`` is clear sets ``slot`` to 0 and ``synced`` to 1, and a wrap in
  the same cycle is not counted, so the first empty cycle aligns the mirror. A time-out clears
  ``synced``, and the predictions stop until the next gap.

In a cycle with both a gap and a prediction, the prediction sets ``hold``, and the gap aligns
the mirror only if ``hold`` was clear. A time-out clears ``synced`` even when a prediction sets
``hold`` again in its cycle.

Timing: the wrap is in the command's next value in cycle ``c-1``, the wrapped command is on
``adc_phase`` in ``c``, the ADC skips a word start in ``c+1``, and the word that starts in
``c+2`` takes the command of ``c+2``, which comes from the target formed in ``c``, the first
cycle with ``hold`` set. The gap reaches the window about ``ADC_DELAY + 2`` cycles after the
skip. ``hold`` clears at the end of that cycle, in which ``P`` does not advance, so the target
moves on by ``F`` as in any other cycle. The rule relies on the ADC interface's framing as
*Eeklo-PRX integration notes* gives it: one grid sample a wrap and 18 grid samples a cycle.
A wrap between the skip and its gap (an ADC latency above about 8 cycles at 5,000 ppm) makes the
first alignment one wrap off; the next prediction then times out and the mirror aligns again.

On the ``ssc_down`` run the rule took the largest residue from 0.097 UI to 0.024 UI and the
errored symbols from 147 to 1; the last one, on lane 17 at the bottom turning point, went with
the loop gains of ``LOOP`` ``0x0001`` (see *Loop gain*).


Pattern checker
===============

The checker runs in every cycle in which ``s6`` is valid (a *checker cycle*) and reads the 18
decisions. It works beside stage 7, so its register is written at the same time as ``s7``.

Bits
----

Each decision is Gray-decoded into two bits, first bit most significant, as in IEEE Std 802.3,
*IEEE Standard for Ethernet*, clause 120.5.7:

.. list-table::
   :header-rows: 1

   * - Code
     - Level
     - Bits (first, second)
   * - 0
     - -3
     - 0, 0
   * - 1
     - -1
     - 0, 1
   * - 2
     - +1
     - 1, 1
   * - 3
     - +3
     - 1, 0

The 36 bits of a cycle form ``rx[0..35]`` in stream order: ``rx[0]`` is the first bit of lane
0 and ``rx[35]`` the second bit of lane 17. While ``CTRL.line_invert`` is set, every first bit
is inverted before it enters ``rx`` (see *Line polarity*), and the rules below read ``rx`` so.

Patterns
--------

``CTRL.prbs_sel`` selects the pattern, 0 for PRBS13Q and 1 for PRBS31Q. PRBS13Q is defined in
clause 120.5.11.2.1 of IEEE Std 802.3 and PRBS31Q in clause 120.5.11.2.2. Each is a PRBS bit
stream taken in pairs and Gray-mapped to PAM4 as above, so the checker works on bits:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Polynomial
     - Recurrence
   * - PRBS13 (clause 94.2.9.1)
     - ``1 + x + x^2 + x^12 + x^13``
     - ``b(n) = b(n-1) ^ b(n-2) ^ b(n-12) ^ b(n-13)``
   * - PRBS31
     - ``1 + x^28 + x^31``
     - ``b(n) = b(n-28) ^ b(n-31)``

The generator state is the last 31 bits of the stream (13 used for PRBS13). The predicted
bits of a cycle follow from the state by the recurrence, 36 bits per cycle, which the RTL
computes with a precomputed next-state matrix. After a cycle the state holds the last 31 bits
of the received stream while unlocked and of the predicted stream while locked. The state,
the run counter and the lock flag reset to 0.

Seeding and lock
----------------

While unlocked, the errors of a cycle are ``rx XOR predicted``, predicted from the state that
the previous cycle's received bits seeded. The state is then loaded from ``rx``, and the run
counter counts consecutive error-free checked cycles. A cycle with an error or an unchecked
cycle sets the run to 0, and so does every cycle in which the timing loop holds the checker
back while it acquires (see *Acquisition*). When the run reaches 32, the checker is locked from
the next checker cycle on, and that cycle's first bit is bit 0 of a new codeword.

An all-zero received cycle (``rx == 0``) never seeds. While unlocked it leaves the state
unloaded and sets the run to 0. While locked it is checked as usual and drops lock at the end
of the cycle. The all-zero word is the only constant input that satisfies either recurrence,
and without this rule a line held at level -3 would lock. Other constant levels fail both
recurrences. Since the rule reads ``rx``, a line held at level +3 with ``line_invert`` set does
not lock either. A line whose polarity does not match ``line_invert`` never locks. The mismatch
maps level ``c`` to ``3 - c``, which inverts the first bit of every symbol and keeps the second,
and the alternating pattern that this adds to the bits satisfies neither recurrence.

Because the recurrences are linear, a mismatched line gives a constant difference: the inverted
first bits (``0x5_5555_5555``) while the state runs free, and while it is seeded those bits plus
the prediction from a state seeded with them, one constant for each pattern. The checker
reports such a cycle to the timing loop as a polarity mismatch, which the loop takes as right
decisions of a line that the checker cannot lock to. One constant input gives the seeded
difference too: the received word ``0x5_5555_5555`` itself, a line held at level +3 (at level
-3 with ``line_invert`` set). A constant word is no pattern word, so a cycle that receives it is
errored and never a mismatch, so that a line held there neither keeps the loop tracking nor
counts toward the lock gate's settling run.

Loss of lock
------------

While locked, the state runs on its own predictions. The checker counts checked cycles in
blocks of 64 and the errored cycles in each block. A cycle is errored when any of its 36 bits
is in error. At the end of a block with 32 or more errored cycles, lock is lost. Lock is also
lost at once on an all-zero cycle and when a ``CTRL`` write that changes ``prbs_sel`` or
``line_invert`` acts, so the checker is unlocked from the next cycle. A write that clears
``CTRL.chan_en`` drops lock one cycle later, so a codeword that ends in the checker cycle right
after the write acts is still completed, counted and written to the history. Loss of lock clears
the run, block and errored-cycle counters. The codeword in progress is discarded without a
history write, and its number is used again by the next codeword. An event already sent for it
stays sent, so a codeword number can appear in two events.

Marked drops in the checker
---------------------------

A cycle flagged E and a cycle flagged M are unchecked (see *Marked drops*). The E cycle's lane
17 took its precursor from one symbol too far on, and the M cycle's lane 0 takes its
postcursor operands and its DFE feedback from before the missing symbol. In an M cycle the
generator first advances two bits for the missing symbol and then 36, and the predicted bits
of the cycle are the last 36 of those 38. While locked, the errors of unchecked cycles are
forced to 0, and unchecked cycles do not count in the lock-loss blocks. While unlocked, an
unchecked cycle sets the run to 0 and seeds as usual. ``UNCHECKED`` adds 19 symbols for an M
cycle (the missing symbol included) and 18 for an E cycle that is not also an M cycle, locked
or not. A drop therefore counts 37.


RS symbols and codewords
========================

From lock, the locked checker cycles form a bit stream grouped into 10-bit RS symbols and
5,440-bit codewords (544 symbols). A locked cycle adds 36 bits, or 38 in an M cycle, where
the two bits of the missing symbol come first and count as error-free. ``bitpos`` counts 0 to
5,439 within the codeword, and the symbol index is ``bitpos / 10``. A codeword is 151.1
cycles long, so symbol and codeword boundaries fall inside cycles and a symbol can span two
cycles.

A symbol is errored when any of its bits is in error, and it is counted when its last bit
arrives. The codeword's running count (8 bits, saturating at 255) increases by the errored
symbols completed in the cycle that belong to it. The codeword number ``cw_num`` is 0 after
reset and after ``CTRL.count_clear``, and increments when a codeword completes.

The time of a completed symbol is ``(time + lane) mod 1,024`` in grid samples, where ``time``
is the cycle's ``s1_time`` carried along with it and ``lane`` is the PAM4 symbol that holds the
RS symbol's last bit. A symbol that completes on the missing symbol's bits of an M cycle takes
``lane = -1``, so its time is ``time - 1``.

For example, the first locked cycle carries bits 0 to 35 of codeword 0. Symbols 0, 1 and 2
complete in it at bits 9, 19 and 29, and symbol 0's last bit is ``rx[9]``, which is lane 4.
Codeword 0 ends four bits into its 152nd cycle (``5440 = 151*36 + 4``), and codeword 1 starts
with the fifth bit of that cycle.


Thresholds and events
=====================

When the running count of a codeword first exceeds ``THRESH.value`` (count > threshold), an
event is due for it. Each codeword raises at most one event. The event carries the low 14 bits
of ``cw_num``, the time of the symbol whose completion made the count exceed the threshold, and
the count after the cycle's increments (the final count if the codeword ended in that cycle):

``ev_data = {cw_num[13:0], time[9:0], count[7:0]}``

The count is compared with ``THRESH`` as each errored symbol completes, using the value that
``THRESH`` holds in the cycle after the symbol's checker cycle. A threshold written below a
codeword's running count therefore raises its event at the codeword's next errored symbol. The
comparison uses the count before saturation, so ``THRESH`` 255 raises the event at the 256th
errored symbol, and the event carries count 255.

An event whose symbol is in ``s6`` in cycle ``t`` leaves the partition with ``ev_valid`` high
for one cycle in cycle ``t+4``, as the latency table above shows.

Two codewords can become due in the same cycle, when codeword N ends and N+1 begins in it and
both pass the threshold there (possible for thresholds up to 2, because N+1 completes at most
three symbols in that cycle). N's event then leaves first, and N+1's follows one cycle later
from a one-entry queue with its own time, which needs no correction because it is absolute.
No third event can meet them, because the next codeword that can pass the threshold starts
at least 32 cycles later, after a loss of lock and a new lock, and otherwise 151 cycles
later. ``ev_data`` is 0 while ``ev_valid`` is 0.


History
=======

The two history macros keep the final count of the last 4,096 codewords. The macro has no
write mask, so when codeword N completes, its count is written by a read-modify-write of one
word:

- bank ``N[0]`` (``u_hist_even`` for even N, ``u_hist_odd`` for odd N),
- word ``N[11:4]``,
- byte slot ``N[3:1]``, bits ``[8*slot+7 : 8*slot]``.

A codeword number beyond 4,095 overwrites the slot of ``N mod 4096``, so the history is
circular. For example, codeword 37 goes to the odd bank, word 2, slot 2. A register read of
the history addresses a 32-bit half of a word as ``0x400 + {bank, word[7:0], half}``, where
half 0 holds slots 0 to 3, so codeword 37 is byte 2 of address ``0x604``.

A register read has its bank first, and an update that meets it waits one cycle, so a read and
an update never corrupt each other. A read includes every codeword that ended more than 8 cycles
before its request. For a codeword that ends closer to the request, the read may return the word
before or after that codeword's update. Reset does not clear the macros. After power-up their
content is undefined until BIST has run (its last background leaves them all zero) or the
codeword has been written.


Error log
=========

The error log macro holds 256 entries in a circular buffer with write pointer ``wp``. Until
the log freezes, every locked, checked cycle with an error writes one entry at ``wp`` and
advances ``wp``:

``{cw_num[16:0], sym[9:0], mask[4:0]}``

``sym`` is the index of the RS symbol that holds the cycle's first errored bit, and ``cw_num``
its codeword. Bit ``k`` of ``mask`` is set when symbol ``sym + k`` has an errored bit in this
cycle, counting on into the next codeword past symbol 543, so bit 0 is always set. A cycle
spans at most five symbols, so the mask covers all of them. For example,
``{5, 100, 0b00101}`` says that symbols 100 and 102 of codeword 5 had errors in that cycle.

After the first event since the log was last cleared, the log accepts ``LOG_POST.count`` more
entries and then freezes. The count includes the entry of the event's own cycle, if it has one,
and entries dropped for register reads. With ``LOG_POST.count = 0`` the log freezes in the
event's cycle without writing that cycle's entry. Later events do not restart the count. The
count is taken from ``LOG_POST`` as it stands in the cycle after the checker cycle of the
event's symbol, and a later write does not change a countdown in progress.

A frozen log takes no entries until ``CTRL.log_clear`` or the end of a BIST run, which both set
``wp`` to 0 and unfreeze it. ``CTRL.log_clear`` takes effect with its write, like every register
write, so the entries of the checker cycle in which it acts and of the two before it can still
land after it, from index 0. ``STATUS`` shows ``wp`` and the freeze as the macro has taken them.
The entry of checker cycle ``t`` is written into the macro in cycle ``t+3`` and ``wp`` moves at
the end of that cycle, so a ``STATUS`` read first shows it when requested in ``t+3``. While
traffic runs, a ``STATUS`` read can therefore trail the checker by up to three entries (and by
the freeze that those entries cause).

A register read of the log takes the macro in the cycle it needs it. A log entry due in that
cycle is dropped, without advancing ``wp``, and counted in ``LOG_DROPS``. A log read therefore
never waits for the log's writes.


Top level
=========

The top's own logic lies in the strip along the north edge, as eight channel slices and a
centre block. Slice N (``u_slice_N``, module ``prx_top_slice``) is placed over partition
``u_channel_N`` and holds that channel's part of every path: its event pipeline, stamp, buffer
and event trunk stage, its request and return stages, its BIST command and status stages and
its leaf reset register. The centre (``u_centre``, module ``prx_top_centre``) lies between
slices 3 and 4, next to the event and register pins. It holds the register bridge, the top
registers, the BIST controller, the event FIFO and link, the cycle counter and the root and
branch registers of the core reset.

Slices 0 to 3 form the west side and slices 4 to 7 the east side. The depth of a slice is its
number of slice stages from the centre, 1 for slices 3 and 4, 2 for slices 2 and 5, 3 for
slices 1 and 6 and 4 for the outer slices 0 and 7. The slice upstream of a slice is its
neighbour one further from the centre on the same side (slice 2 for slice 3, slice 5 for slice
4), and the outer slices have none.

Only trunks run along the strip, one of each kind per side. A trunk has exactly one register
stage in every slice, so a signal moves about one partition pitch (104 um) per cycle, and its
data registers are not clock gated. The widths below are per side.

.. list-table:: Trunks
   :header-rows: 1
   :widths: 14 10 46 10 20

   * - Trunk
     - Direction
     - Carries
     - Width
     - Registers
   * - Request
     - outward
     - ``{req[3:0], we, addr[11:0], wdata[31:0], tag[1:0]}``, one request bit per channel of
       the side (west channels 0 to 3, east 4 to 7)
     - 51
     - one in the centre, then one per slice
   * - Return
     - inward
     - ``{ack, tag[1:0], rdata[31:0]}``, ORed in at each slice
     - 35
     - one per slice
   * - BIST command
     - outward
     - ``{en, we, re, clear, addr[7:0], bg, inv, sel[2:0]}``
     - 17
     - the controller's output register, then one per slice
   * - BIST status
     - inward
     - three fail flags per channel of the side
     - 12
     - one per slice
   * - Event
     - inward
     - valid and the 64-bit event word, with the take back from the next stage
     - 65 + 1
     - one per slice
   * - Drop count
     - inward
     - events dropped on the side in one cycle
     - 3
     - one per slice

The core reset is not a trunk. It reaches every slice on one buffered wire from its branch
register in the centre, within one cycle (see *Resets*).

Event path
----------

Each event passes its slice's pipeline, stamp and two-entry buffer, then the trunk stages of
its side toward the centre, a 24-word FIFO and the link's output register. The rules below are
exact to the cycle. Every decision in a cycle uses the state at the start of that cycle, and
every update takes effect at its end.

1. Channel N's ``ev_valid`` and ``ev_data`` pass an event pipeline of ``D = 2`` registers, both
   in slice N. The event *arrives* in the cycle in which it leaves the second register.
2. In its arrival cycle the slice stamps the event as *Time stamps* gives and forms the word
   ``{N[2:0], cw_num[12:0], time_stamp[47:0]}``, where ``cw_num[12:0]`` are bits ``[30:18]`` of
   the channel's event word. Each slice keeps its own 48-bit copy of the cycle count, which its
   leaf reset clears in the same cycle as the centre's count, so every copy reads ``cc``.
3. At the end of the arrival cycle the word is written into slice N's two-entry buffer, unless
   the buffer held two words at the start of the cycle. The event is then dropped and counted.
   A word that leaves the buffer in the same cycle does not make room.
4. Each slice has one event trunk stage, a valid bit and a 64-bit word. The stage loads only
   when it is empty at the start of the cycle. Its candidates are the head of its own buffer
   (the local word) and the word in the upstream slice's stage (the upstream word). With one
   candidate the stage loads it. With both, the slice's priority bit decides. The bit changes at
   every load: after a local word the upstream word goes first, and after an upstream word the
   local word goes first. After reset the local word goes first. Loading the upstream word
   empties the upstream stage at the end of the cycle, and loading the local word removes it
   from the buffer. The outer slices have only the local candidate. A full stage holds its word
   until the next stage or the centre takes it, so a stage passes at most one word every two
   cycles.
5. The centre takes at most one word per cycle, from the stage of slice 3 (west) or slice 4
   (east), when the FIFO's fill at the start of the cycle is below 24. The fill is the count of
   words written less the count read. A word that the link reads in the same cycle does not make
   room, so ``ev_ready`` has no path to the trunks. With both stages full, the centre's priority
   bit decides, and it changes at every take: after a west word the east word goes first, and
   after an east word the west word. After reset the west word goes first. Taking a word empties
   that stage at the end of the cycle and appends the word to the FIFO.
6. The FIFO holds 24 words of 64 bits. The link's output register loads when it is empty or
   ``ev_ready`` is high, and it takes the FIFO's head if the fill at the start of the cycle is
   not zero, so a word written into the FIFO cannot leave it in the same cycle. The register
   holds ``ev_valid`` and ``ev_data`` until ``ev_ready`` is seen high.

For example, let one event of every channel arrive in cycle ``a`` with the path empty, every
priority bit at its reset value and ``ev_ready`` high. In ``a+1`` every slice loads its own
word. The centre takes channel 3's word in ``a+2`` and then one word per cycle, from channels
4, 2, 5, 1, 6, 0 and 7 in that order, because each inner stage refills from its upstream
neighbour while the centre takes from the other side. Channel 3's word is on the link in
``a+4`` and channel 7's in ``a+11``.

The path stores 49 words between the channels and the port: two in each buffer (16), one in
each trunk stage (8), 24 in the FIFO and one in the link register. When ``ev_ready`` stays low
long enough, every buffer, stage and FIFO entry fills, and after that every further event is
dropped. The events of one channel leave in the order in which the channel raised them, since
they take one path through stages that each hold one word. Between channels the order is the
one that the rules above give, not the order of arrival. A channel raises at most two events in
consecutive cycles and then none for at least 32 cycles, the shortest time to lose lock, lock
again and start a codeword. The two stages next to the centre pass a word every two cycles
each, and the worst burst, two events on every channel in consecutive cycles, leaves the link
within about 20 cycles of its arrival. With ``ev_ready`` high no event is therefore dropped.

Each side counts its drops on a 3-bit drop-count trunk. Slice N registers the count from its
upstream neighbour plus its own drop of that cycle (the outer slices take zero from upstream),
and the centre adds both sides' counts into ``EV_DROPS``. Drops in several slices in one cycle
all count, and ``EV_DROPS`` shows a drop at most 6 cycles after it. ``EV_COUNT`` counts the
words that the link transfers. A core reset empties the buffers, stages, FIFO and link
register, and the words in them are lost.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on ``reg_clk`` with a 16-bit
address and 32-bit data. The ``reg_clk`` half of the crossing holds the request and passes a
request toggle to the ``clk`` half, the register bridge in the centre. The read data returns in
a ``clk`` register that stays untouched until the ``reg_clk`` half has seen the acknowledge
toggle. One access is outstanding at a time.

The bridge decodes ``reg_addr[15:12]``: 0 selects the top registers, 1 to 8 select channels 0
to 7 and 9 to 15 select no channel. The bridge answers the top registers and the addresses that
select no channel itself, in the cycle after the decode, with zero read data for writes and for
no channel. A channel access goes out on its side's request trunk as a single cycle with the
channel's request bit set. The centre registers the trunk's first stage, and each slice
registers it once and passes it on. Slice N drives its partition's ``cfg_req`` from its own
request bit and ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` from the same stage register, so
that all four are aligned.

Each channel request carries an access tag, a 2-bit counter in the centre that advances at every
channel request. Only the core reset clears it, and ``reg_rst_n`` alone does not. Slice N
keeps the tag of its last request in a register that loads when its request bit is set. Each
side's return trunk has one stage per slice, and slice N's stage computes

``ack_out = ack_in | cfg_ack``

``tag_out = tag_in | (cfg_ack ? held_tag : 0)``

``rdata_out = rdata_in | (cfg_ack ? cfg_rdata : 0)``

with zero inputs at the outer slices. Because the trunk is an OR, a stage that is not answering
must carry zero in every cycle. The slice therefore masks its channel's read data with
``cfg_ack`` before the OR, and the return registers are never clock gated, since a gated
register would keep the last answer and mix it into the next one. ``ack`` and ``tag`` have a
synchronous reset. ``rdata`` has none, and it fills with zeros from the outer end within four
cycles of reset. The centre ORs the two sides. While it waits for a channel, the bridge takes
only an answer whose tag equals the tag of its current access and ignores any other. Since one
access is outstanding at a time, at most one answer is on the trunks, except the late answer of
an access abandoned by a reset of the crossing, which the tag keeps out. A later access has the
next tag, and a third would need another full handshake, which takes longer than the late
answer needs to arrive, so two bits are enough.

A channel access takes one cycle for the decode, the centre's stage and up to four slice stages
out, at most 8 cycles in the channel, up to four slice stages back and the centre's answer
register, about 19 ``clk`` cycles for the outer slices.

The centre keeps copies of every channel's ``CTRL.chan_en`` and ``ADC.delay``, which the top
registers ``CHAN_EN`` and ``ADC_DELAY`` show. The ``chan_en`` copies also decide whether a BIST
start is refused. The centre takes both when the write is issued to the trunk. Slice N keeps its own 4-bit copy of its channel's ``ADC.delay``
for the stamps. It loads ``wdata[3:0]`` when its request stage carries a write to channel address
``0x008`` with its request bit set, which is up to five cycles after the centre's copy, and the
core reset clears it to 0 like the centre's. Nothing depends on the two copies being equal in
those cycles. An event that arrives in them is stamped with the slice's copy, and its stamp is
unchanged as long as the estimate stays within 512 grid samples of its time.

Memory BIST
-----------

One controller in the centre tests all 24 macros at once. It issues one command word per cycle
from its output register down each side's BIST command trunk, and slice N drives its
partition's ``mbist_*`` inputs from its own stage, so a slice at depth ``k`` sees a command
``k`` cycles after the controller's output register. Each channel has a collar per macro that
drives the macro and compares its read data locally, one cycle after the read, against the
expected word. A mismatch sets the macro's sticky fail flag. Equal delay to every channel is
therefore not needed. Each channel's collars compare against the channel's own command stream,
a channel that sees the run a few cycles later sets the same flags, and the controller has only
to wait for the farthest slice.

The algorithm is March C-, one command per cycle over addresses 0 to 255, run first with the
checkerboard background and then with the all-zero background:

1. up (w D)
2. up (r D, w ~D)
3. up (r ~D, w D)
4. down (r D, w ~D)
5. down (r ~D, w D)
6. up (r D)

In the checkerboard, bit ``k`` of the word at address ``a`` is ``k[0] XOR a[0]``, so
neighbouring bits and neighbouring words differ (address 0 holds ``0xAAAA...`` and address 1
``0x5555...``). ``~D`` is the complement. The 256x32 macro uses the low 32 bits.

The fail flags return on each side's 12-bit BIST status trunk, which has one register per slice.
Each slice ORs its partition's ``mbist_fail[2:0]`` into its own three bits, and the centre builds
``BIST_FAIL_MAP`` in channel order from both sides. After the last read leaves its output
register, the controller waits for the farthest slice: four cycles out on the command trunk, up
to 19 cycles from a read at the channel's port to the flag at its port, four cycles back on the
status trunk and the centre's own registers. It then samples the map. A run is
``2 * 256 * 10 = 5,120`` commands, so ``bist_done`` rises about 5,150 cycles after the start is
seen, and always within 5,200.

A run starts on a rising edge of ``bist_start``, taken through a synchronizer into ``clk``.
It is refused while any channel is enabled, as recorded by the centre's copies of the
``CTRL.chan_en`` writes that it has issued. A refused start sets ``bist_done`` and
``STATUS.bist_refused`` and leaves ``bist_fail`` at 0. During a run, the collars have sole use
of the macros and the channels are held disabled. After the wait the controller samples the 24
fail flags into ``BIST_FAIL_MAP``, sets ``bist_done`` and ``bist_fail`` (the OR of the map),
then sends one ``mbist_clear``, which clears the fail flags, the log pointer and the freeze state
in every channel, and releases the macros. The clear and the release (``mbist_en`` low) reach
the outer slices four cycles after the controller's output. The all-zero background runs last,
so no test pattern is later read as history or log. A start while a run is busy is ignored. A
reset during a run leaves partial patterns in the macros, which then hold undefined history
until the next complete run.


Clocks
======

``clk`` enters at the centre of the top's north edge and is distributed in the strip to the
eight partition clock pins and to the top's own registers. The top's tree is balanced to the
partitions' insertion delay, so that the registers on both sides of a boundary see the same
clock. Each partition's clock pin is at the centre of its north edge, and its tree is built
in the partition. Port budgets count from the mean clock arrival at the registers of the
level, and the port registers must lie within 30 ps of that mean.

``reg_clk`` serves only the register port and its half of the crossing. The crossing is a
request/acknowledge toggle handshake through two-flop synchronizers (``prx_sync``). The
address, write data and read data are held stable while a toggle is in flight, so they cross
as qualified buses. The constraints bound every path between the two clocks to 600 ps, under
one ``clk`` period, so that the buses settle before the synchronized toggle can select them,
and they leave out hold between the two clocks because the clocks are asynchronous.

Clock gates are ICG cells behind the wrapper ``prx_clock_gate``. Pipeline stages gate on their
valid bit, the BIST collars are gated off outside BIST, and the error log is gated off when
idle. The wrapper ORs the local synchronous reset into the enable, because a gate that stays
shut during reset would leave its registers unreset (a mid-traffic reset would then leave the
checker locked behind the stream and raise a spurious event). The gate's test enable is
``scan_en``.

The event block's data gate is the one gate whose registers have no reset. They hold the
stage-9 event words and the history count, and each is read only in a cycle whose valid bit
was set by the ``frame_valid`` that opened the gate one cycle before. There the reset term only
loads them during reset, and nothing at the ports depends on it. It stays because every gate
uses the same wrapper, whose rule is that reset opens the gate. A mutant that removes the term
can therefore not be seen at the ports (record *mutants*).

In mode ``shift`` both clocks run at 10 ns, with ``scan_en`` and ``test_mode`` at 1.


Resets
======

``rst_n`` and ``reg_rst_n`` are asynchronous, active-low inputs at the top. Each passes a two-flop
reset synchronizer (``prx_reset_sync``) in its own domain. The core reset is then pipelined
through three register stages, of equal depth, to the partitions' ``rst_n`` and to the top's own
logic, and each partition registers it once more and may add one local reset register per unit.
The root register and the west, centre and east branch registers are in the centre. The leaf
register, which drives the partition's ``rst_n`` and the slice's own reset, is in each slice, and
the wire from a branch to its leaves (up to about 400 um) is buffered to arrive within one cycle.
Every slice and every unit of the centre therefore leaves reset in the same cycle. All registers
except those in synchronizers have synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. Either reset clears both halves of the register crossing, because each half
takes the other domain's raw reset through a reset synchronizer of its own clock. The ``clk``
half also stays in reset until it sees the ``reg_clk`` half leave its own: the ``reg_clk``
half's reset is registered on ``reg_clk`` and passes a two-flop synchronizer into ``clk``
(``u_port_reset_core_sync``). The ``clk`` half's reset therefore starts within three ``clk``
cycles of the port and ends about one ``reg_clk`` cycle and two ``clk`` cycles after the
``reg_clk`` half's, so it spans the ``reg_clk`` half's reset whatever the reset's length, and
the handshake's toggles in both halves are at zero together before either half leaves reset.
``test_mode`` leaves this term out, since its resets reach both halves directly. While either
domain is in reset the register port gives no acknowledge. ``test_mode`` bypasses the reset
synchronizers, so that the resets follow the ports directly during test. Each bypass is one
instance of the kit's AND-OR cell (``AO22x1``), kept through synthesis, whose first product is
``test_mode`` and the inverted port and whose second is the inverted ``test_mode`` and the
inverted second stage. With ``test_mode`` at 0 the reset pin then reaches no register past its
synchronizer, in the gates as in function. An inferred choice had been built by synthesis with
a shared term (the port or the second stage), which left such a path in the gates: into the
core reset's root register in every release build, and into the register port's registers in
a scratch build against a changed partition.

Minimum length
--------------

Each reset must be asserted for at least **32 reg_clk cycles (128 ns)**, alone or together
with the other, with both clocks running. The length must cover the longest chain of clock
edges that the reset needs to reach every register and to flush every synchronizer and
handshake behind it:

.. list-table:: Reset length
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time
   * - Core reset through its synchronizer, with one cycle for the asynchronous edge to land
     - 3 clk
     - 2.0 ns
   * - Pipelined distribution (3 stages) and up to two registers in the partition
     - 5 clk
     - 3.4 ns
   * - Clock-gate edges (enable taken in, then the gated register's edge)
     - 2 clk
     - 1.4 ns
   * - **Every clk register reset**
     - **10 clk**
     - **6.8 ns**
   * - Reset through the other domain's synchronizer into ``reg_clk``
     - 3 reg_clk
     - 12 ns
   * - Local reset register and clock-gate edges in the ``reg_clk`` half
     - 3 reg_clk
     - 12 ns
   * - Flush of the acknowledge toggle's synchronizer and its edge detector
     - 3 reg_clk
     - 12 ns
   * - **Crossing cleared, including a handshake in flight**
     - **9 reg_clk**
     - **36 ns**
   * - A channel access in flight (the centre's stage and four slice stages out, at most 8
       cycles in the channel, four slice stages back and the centre's answer register)
     - 19 clk
     - 12.9 ns

The longest chain is the one through the ``reg_clk`` half, 36 ns, which also covers the
``clk`` side. The chain of ``reg_rst_n`` alone has the same length, with the roles of the two
synchronizers swapped. The specified 128 ns leaves a factor of more than three over it,
and is 189 ``clk`` cycles. A channel access in flight when ``reg_rst_n`` alone is asserted
completes in the channel during the reset, and its answer is ignored. The answer carries the
access's tag, and the bridge takes only an answer with the tag of its current access. At the
specified length the answer always arrives during the reset, so the tag is a second guard that
cannot be seen at the ports. Nothing is specified for a reset shorter than the minimum. Since
the ``clk`` half's reset spans the ``reg_clk`` half's, a reset that the ``reg_clk`` synchronizer
samples still clears the handshake in both halves, and the late answer of an abandoned access
is then turned away by its tag. The strip bench's run ``reg_reset_short`` asserts ``reg_rst_n``
alone for 2, 3 and 4 ``reg_clk`` cycles at every cycle of a far read, and the next read must
return its own channel's value. Before the ``clk`` half took the ``reg_clk`` half's reset, a
reset of two cycles could release the ``clk`` half while the ``reg_clk`` half still held the
old request toggle, and the old read was then served again in place of the next one.

After a reset ends, the ``reg_clk`` half sees the core reset end at least two ``reg_clk``
cycles (about 12 ``clk`` cycles) after it ends at the port, while the partitions leave reset 6
to 8 ``clk`` cycles after it. A request held across the reset therefore never reaches a
channel that is still in reset. The behaviour of each reset alone at the ports is specified
in *Eeklo-PRX ports and registers*.


Test
====

The design has full scan. Synthesis maps registers to ``DFFHQNx*`` cells, and a script swaps them
for ``SDFHx*`` after the floorplan and stitches the chains by location after global placement.
Each partition has four chains on ``clk``. The top has three chains on ``clk`` and one on
``reg_clk``, and brings out the 32 partition chains with its own four, 36 chains in all.
``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` are channel N's chains, ``scan_in[35:33]`` the
top's ``clk`` chains and ``scan_in[32]`` its ``reg_clk`` chain, and ``scan_out`` follows the same
order. The partition chains are wired straight through the top, and their pins are on the north
edge over their own partition, so no chain runs along the strip. The top's own chain pins,
``scan_in[35:32]`` and ``scan_out[35:32]``, are at the centre of the north edge with the other
test pins. Each chain stays in one clock domain, so no lock-up latch is needed between domains.
The chains of one level are balanced to within one flop. ``SDFHx`` has only an inverted output, so
every flop inverts the data it shifts, and the stitching and repair may add inverters on a chain.
A chain's overall polarity is therefore fixed by its netlist, and *Eeklo-PRX integration
notes*, section Test access, lists it for each chain. The scan shift simulation takes each
chain's polarity from a trace of the netlist.

``scan_en`` is the shift enable and the test enable of every clock gate. ``test_mode``
bypasses the reset synchronizers. The flow's constraints leave ``scan_en`` and ``test_mode``
free, so that the flow's timer sees the shift paths behind the clock gates and repairs their
hold. The sign-off mode files hold them by case analysis (0 in ``func``, 1 in ``shift``).

The SRAMs are tested by the memory BIST above. The macros' simulation model from the kit ORs a
write into the old word and gives unknown read data when the chip enable is low, so the
testbenches use models of our own, and no output may depend on read data that was not
requested.


Timing budgets
==============

Stage logic
-----------

At SS a stage gets the 677.6 ps period less 20 ps of uncertainty and about 110 ps for the
clock-to-output and setup of a scan flop, and the remaining 548 ps are derated by 5%, which
leaves about 524 ps of logic. The FFE products and adder tree need about 530 to 680 ps for six
8x8 products in one stage, which would need SLVT over most of the FFE. Booth radix-4 products
with the compression split over stages 3 and 4 bring each half well under the budget, and an
extra FFE stage is still allowed within the loop's two spare cycles. The DFE carry in stage 6
is five 4:1 selections deep plus the application to ``dprev``, within the same budget.

Ports of the top
----------------

The budgets of the top's ports are given by the requirements: 300 ps input delay on the
``adc*`` inputs (samples, valid, word time and drop mark), 340 ps output delay on ``ev_valid``
and ``ev_data`` and 340 ps input delay on ``ev_ready``, 1.6 ns in and out on the register
port. The commands on ``adc*_phase`` go to the same abutting ADC interface and get its 300 ps
as output delay, with a minimum of 0. The budgets count from the mean clock arrival at the
top's registers, so the tree's insertion delay cancels. The event link then has
``677.6 - 340 - 20 = 317.6`` ps for the clock-to-output of its register and the route to the
pin, which the placement of the link next to the north pins meets. A command has
``677.6 - 300 - 20 = 357.6`` ps from the clock of its register in the partition to the top's
pin. ``scan_en`` and ``test_mode`` are static. Every mode holds them constant, so they have
no budget. The other test ports, ``scan_in``, ``scan_out``, ``bist_done`` and ``bist_fail``,
have 30% of the period. ``rst_n``, ``reg_rst_n`` and ``bist_start`` enter synchronizers.
They are bounded to 600 ps so that they reach every first synchronizer stage within one ``clk``
cycle, and have no hold check because they change at any time.

Ports of the partition
----------------------

The partition's budgets follow from the top's. The top routes the samples from its south pins
straight to the partition's, so they arrive with the top's 300 ps plus 30 ps for the port
buffer and the short route between the two edges, 330 ps in all. The commands take the same
route the other way, so ``adc_phase`` has 330 ps of output delay (minimum 0), which leaves
``677.6 - 330 - 20 = 327.6`` ps for the clock-to-output of the command register and its route
to the pin. The command register therefore sits beside its pins. Every other port of the
partition meets a register in the strip north of it. The top's side of each such path, the
clock-to-output or setup of that register and up to 150 um of buffered route, gets 200 ps,
so the partition has 200 ps of input and output delay on its north ports and the rest of the
cycle inside.


Floorplan
=========

Partition
---------

The partition is a rectangle 1.3 times as tall as wide, filled to 66% utilization. Its
outline follows from the cell area of the first synthesis:

``A_core = (A_cells + A_macros) / 0.66``, ``W = sqrt(A_core / 1.3)``, ``H = 1.3 * W``

``A_cells`` is the synthesized cell area, grown by the scan swap (each ``DFFHQNx`` becomes the
wider ``SDFHx``) and by an allowance for the clock tree and repair. ``A_macros`` is
``2 * 16.72 * 42.0 + 8.36 * 42.0 = 1,755.6`` um2 for the three macros. The first estimate of
about 6,000 um2 of cells for 37,000 cells gives ``A_core = 11,751`` um2, so ``W = 95.1`` um
and ``H = 123.6`` um, about 95 um by 124 um. The core is rounded up to whole sites (0.054 um)
and rows (0.27 um) and inset 0.54 um (two rows) from the outline, so the outline of the first
estimate is about 96.2 um by 124.7 um. The outline is fixed at RTL freeze from the first
placed design.

Data flows north, and lanes are ordered west to east at every stage. The sample pins are on
the south edge, lane 0 at the west, with the six bits of each lane together below its
interpolator, and ``adc_valid``, ``adc_skip``, ``adc_word_time`` and ``adc_phase`` between
lanes 8 and 9. The window and interpolators sit along the south edge, the FFE fills the middle
band, and the DFE, detector and loop filter lie above it, with the loop filter at the centre.
The phase accumulator register sits at the interpolators, and the filter input travels south
to it. The command register sits beside the ``adc_phase`` pins.

The three macros stand upright (42 um tall) in the north band, with their north edges on the
core's north edge and a 2 um halo. The macros have their pins on their west edge in
orientation R0:

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - ``u_hist_even``
     - flush with the core's west edge
     - MY
     - east
   * - ``u_hist_odd``
     - flush with the core's east edge
     - R0
     - west
   * - ``u_error_log``
     - east of the centre, with a gap to ``u_hist_odd``
     - R0
     - west

The checker, history, log and configuration logic then sit between the macros, next to the
north pins, which lie in the two gaps of the north edge between the macros. The gap west of
the error log faces the pins of two macros and is the wider one, so the log stands east of
the centre. That gap takes the configuration port, ``rst_n`` and ``clk`` at the centre, and
the east gap takes the BIST, event and scan pins. Pins on the north and south edges are on
M5. Signals route on M1 to M6 and cross the macros on M5 and M6.

Top
---

The top is the row of eight partitions along its south edge with a strip for its own logic
along the north edge. Partition 0 starts at the die's west edge, and each partition's origin
lies on an 8.64 um grid, the least common multiple of the track pitches of M1 to M9 and the
site width. Every copy then sees the same tracks and the same M7 power straps, so one
partition IR run serves all eight. The row pitch is the smallest multiple of 8.64 um that
leaves a channel of at least 1.36 um, and the channel must stay within 10 um. With the
partition's 95.202 um width the pitch is ``12 * 8.64 = 103.68`` um and the channels are
8.478 um.

.. list-table:: Top outline
   :header-rows: 1

   * - Part
     - Size
   * - Sample band along the south edge (buffers of the 864 sample ports)
     - 4 rows, 1.08 um
   * - Gap for the route into the partitions' south pins
     - 4 rows, 1.08 um
   * - Row of partitions
     - ``7 * 103.68 + 95.202 = 820.962`` um wide, 123.39 um tall
   * - Gap for the route into the partitions' north pins
     - 4 rows, 1.08 um
   * - Strip of slices and centre
     - 42 rows, 11.34 um
   * - Die
     - 820.962 um by 137.97 um, 113,268 um2

The floorplan script derives the strip's height from the netlist as the larger of two figures.
One is the area of the top's cells, with the scan swap and 15% for the tree and repair, at 45%
of the strip. The other is set by the nets that cross the strip at three cuts: beside the
centre on each side, where only the trunks of *Top level* with the reset branch and the test
enables pass (188 nets on the west, 190 on the east), and at the middle of the centre (224),
where the request and BIST command trunks go on to the east side and the west side's events
come to the FIFO. At half of the M4 and M6 tracks the wires ask for 12.29 um, 46 rows, and
the cells (2,731 um2) for 8.50 um. Trial global routes showed that 42 rows route with the
centre split by function, so the strip is fixed at 42 rows (run records *prx_top_strip_1* and
*prx_top_strip_2*).

The centre fills most of the strip over partitions 3 and 4 and is split in two halves, each
found by instance name. The control half on the west holds the register port and bridge, the
top registers, the BIST controller and the reset root. The event half on the east holds the
FIFO, laid out as one column of 24 words under each bit of ``ev_data``, the link and the
``EV_DROPS`` counter. Slices 3 and 4 lie beside the centre, partly over partitions 2 and 5.
Only the trunks cross the centre's middle, and the top's clk scan chains run out along the
upper rows of their span and back along the lower ones, so that no chain zigzags across it.

The 50 um bump checkerboard does not move. Its rows lie at y = 25, 75 and 125 um, the same
three as in release 1.0, so the lower die loses no bump row, and the north edge lies 12.97 um
beyond the last row, against 27.82 um before. The top's IR run on the trial outline with the
real bump positions read 1.16% at the workload's power, no more than release 1.0's 1.13%, so
the edge needs neither to stop at a bump row nor wider M8 and M9 meshes over the north band.
The floorplan stops if the edge lies more than 27.8 um beyond the last row, the farthest that
an IR run covers.

The ``adc`` pins of each channel sit on the die's south edge directly below the partition's
sample pins, so each sample passes its port buffer in the sample band and runs about 2 um
straight north, and each command bit runs the same way south. Each slice lies directly north
of its partition, so the partition's north pins meet the slice's registers with a short route,
and each partition's ``scan_in`` and ``scan_out`` pins are on the die's north edge over it. The
centre lies between slices 3 and 4, next to the event and register pins, which are at the
centre of the north edge with ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``test_mode``,
``scan_en``, the BIST pins and the top's own scan pins. The top routes signals on M1 to M7, and
M8 and M9 carry power only.


Power grid
==========

Power budget
------------

The peak workload is all eight channels on PRBS31Q, with adaptation in every cycle and an
event in every codeword. The first estimate is about 60 mW per partition, including 3 mW for
each of its macros (the macro models carry no power), and 40 mW for the top, 520 mW in all.
Over the partition that is ``60 / 11,780 = 5.1`` W/mm2, and over the estimated die about
4.5 W/mm2, so the grid is sized for 5 W/mm2 from the first run and the FFE must route under
it. These estimates are replaced by the power figures of the first routed runs.

The static IR limit of 3% at 1.25 times peak power is split as 1% to the partition and 2% to
the top. Static drop scales with current, so at the workload's own power the limits are 0.8%
and 1.6%. The IR runs use the typical corner at 0.7 V, so the partition may drop 5.6 mV and
the top 11.2 mV.

Partition grid
--------------

The partition has M1 and M2 rails on the cell rows, M5 straps and M6 straps, with its power
pins on M6, and a macro grid that joins each SRAM's M4 power pins to the M5 straps over it.
The partition's IR run is fed only where the first set of the top's M7 straps crosses its M6
pins, 8.64 um apart along each strap, so the drop along the M6 straps between crossings is
counted at this level. The top's second set halves that distance, which the partition's run
does not count.

.. list-table:: Partition grid, one net
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Direction
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - horizontal
   * - M5 straps
     - 0.12 um
     - 2.7 um
     - vertical
   * - M6 straps and pins
     - 0.288 um
     - 5.4 um
     - horizontal

The sizing uses the sheet resistances of the ASAP7 platform's extraction (about 0.38 ohm per
square on M6, 0.46 on M5, and 46 and 70 ohm/um for minimum-width M2 and M1) and 17 ohm per via
cut on V2 and V3, 12 on V4 and V5. At 5.1 W/mm2 (7.3 uA/um2 at 0.7 V) the drop of each step,
for a strap fed at both ends and loaded evenly, is ``r * i * L^2 / 8``:

.. list-table:: Partition drop at 5.1 W/mm2
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Drop
   * - M6 strap between M7 crossings 8.64 um apart
     - 0.49 mV
   * - M5 strap between M6 straps 5.4 um apart
     - 0.22 mV
   * - M1 and M2 rails between M5 straps 2.7 um apart
     - 0.09 mV
   * - Via stack from M2 to M5, one cut per level, 10.6 uA
     - 0.49 mV
   * - V5 bar between M5 and M6, 106 uA
     - 0.16 mV
   * - **Total at the average density**
     - **1.5 mV (0.21%)**

The FFE band can draw twice the average, which gives about 3 mV, under the 5.6 mV limit. The
SRAMs set the M5 pitch. An SRAM's current enters its M4 supply bars only where M5 straps cross
them, and the 8.36 um wide error log, counted at about 7 mW, had one strap of each net over it
at a 5.4 um pitch. Sign-off then read 1.12% of drop on VDD at the log. At 2.7 um it has three
of each, and the drop is 0.46% on VDD and 0.44% on VSS (run record ``prx_channel-07-ir``). A
2.16 um pitch took too many M5 tracks from the FFE, whose routing then missed setup.

Top grid
--------

The top adds M7 straps over the partitions and the strip, and M8 and M9 meshes up to the bumps.
VDD and VSS bumps sit on a 50 um checkerboard over the whole die and do not move for this
block. The bump grid's first site is taken at (25 um, 25 um) from the die's lower-left corner,
with VDD where the sum of the row and column indices is even, unless the chip team gives
another origin. The top's IR run is fed at each bump of a net, at points on that net's M9
straps within a 16 um landing square centred on the bump.

.. list-table:: Top grid, one net
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Direction
   * - M7 straps
     - 0.544 um
     - two in every 8.64 um, 2.16 um apart (at most 10 um)
     - vertical
   * - M8 straps
     - 2.0 um (the layer's maximum)
     - 6.0 um
     - horizontal
   * - M9 straps
     - 2.0 um
     - 6.0 um
     - vertical

VDD and VSS straps alternate with 1.0 um spacing on M8 and M9. Each net's bumps are
``50 * sqrt(2) = 70.7`` um apart, and each bump feeds 5,000 um2. Over a partition at
5.1 W/mm2 that is 36 mA per bump. The M8 and M9 straps cover a third of their layer per net,
which gives an effective sheet resistance of about 1.1 ohm per square (0.34 and 0.40 ohm per
square on M8 and M9, times a pitch-to-width ratio of 3). For current spreading from a
landing of radius ``r0 = 8`` um over a disc of the same area as a bump's share
(``R = 39.9`` um), the drop is ``I * Rs / (2 pi) * (ln(R / r0) - 1/2)``:

.. list-table:: Top drop at 5.1 W/mm2
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Drop
   * - M8 and M9 mesh from a bump to the edge of its share
     - 7.1 mV
   * - M7 strap between M8 straps 6 um apart
     - 0.21 mV
   * - Vias V6 to V8 at the crossings
     - 0.1 mV
   * - **Total**
     - **7.4 mV (1.06%)**

That is within the top's 11.2 mV with a third to spare, and with the partition's 2.2 mV at its
densest the two levels add to 1.4% at peak power, 1.7% at 1.25 times peak. The M7 straps take
about 28% of the M7 tracks, which leaves the top's own routing enough room: its signals use M7
for about 1% of their wire.

The sign-off command draws each partition's whole current into one point of its M6 pins, at
the partition's centre, rather than at the crossings where the partition's own IR run is fed.
With one M7 strap per net every 8.64 um, the M6 strap through that point carried the whole
current to too few crossings, and the end partitions read 1.71% there. The second strap of
each net halves the distance between crossings. The first set stays where the partition's own
run takes its feed points (2.0 um for VSS and 6.32 um for VDD from each partition's west edge,
then every 8.64 um), so that run stays as it was and counts half the crossings that the top
gives it.
Feeding the run at one point per bump instead of the landing would raise the mesh drop to
20 mV or more, so the sources must cover the landing.



Releases and layouts
====================

Release 1.2 added ``line_invert`` as an ECO on release 1.1's routed partition (commit
``b9ab0af``, record *prx_channel_eco_1*). Release 1.3 holds that change in its sources and lays
both levels out again from them, with the timing-loop mend, and release 1.4 does the same with
its own mend of the loop, and so does release 1.5 with the calibrated detector target (record
*loop_closing*). None has an ECO stage or a ``[frozen]`` table. Release 1.2's ECO
patch, scripts and configurations (``eco/``, ``flow/eco/``, ``designs/prx_*_eco.json`` and
``signoff/prx_*_eco.toml``) stay in the tree as they were, outside the build and CI. They run at
commit ``b9ab0af``, against release 1.1's routed partition.


Checks of our own
=================

The sign-off command covers timing, layout, power, IR drop and the testbenches. Scripts of our
own measure the rest:

- partition utilization, channel widths and the floorplan rules above (keep-outs, pin sides,
  macro orientation, routing layers, scan chains),
- the SLVT share of the cells at each level,
- the loop latency and the one-cycle DFE carry, by testbench assertions,
- flat timing across the two levels,
- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset,
- the BIST and test-access simulation on the final netlist,
- the IR figures at 1.25 times peak power, from the sign-off IR runs.
