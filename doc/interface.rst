=================================
Eeklo-PRX ports and registers
=================================

This document gives what is seen at the ports of the channel partition ``prx_channel`` and of
the top ``prx_top``, and every register behind the register port. The behaviour behind them is
in *Eeklo-PRX specification*, whose section names are used below. Every port is synchronous to
``clk`` unless its table says otherwise, and is sampled or driven at the rising edge.


Channel partition
=================

Channel ports
-------------

.. list-table:: ``prx_channel`` ports
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, pin at the centre of the edge.
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous active-low reset, already synchronized and pipelined by the top. Held low
       for at least 10 cycles. ``cfg_req`` is taken from the second cycle with ``rst_n`` high.
   * - ``adc_valid``
     - in
     - 1
     - south
     - The 18 samples on ``adc_data`` are valid in this cycle.
   * - ``adc_data``
     - in
     - 108
     - south
     - Lane ``k`` at ``[6k+5:6k]``, six-bit two's complement, lane 0 earliest and westmost.
   * - ``adc_word_time``
     - in
     - 16
     - south
     - Grid time of the word's lane 0 in 1/64 grid sample, modulo 1,024 grid samples:
       ``[15:6]`` whole grid samples, ``[5:0]`` the command the word was sampled at. Valid
       with ``adc_valid``.
   * - ``adc_skip``
     - in
     - 1
     - south
     - The word follows a dropped sample, so one symbol is missing before its lane 0. Valid
       with ``adc_valid``.
   * - ``adc_phase``
     - out
     - 6
     - south
     - Sampling phase command in 1/64 UI, modulo one UI, straight from the command register.
   * - ``ev_valid``
     - out
     - 1
     - north
     - One-cycle pulse per event, registered.
   * - ``ev_data``
     - out
     - 32
     - north
     - ``{cw_num[13:0], time[9:0], count[7:0]}``, registered, 0 while ``ev_valid`` is 0.
   * - ``cfg_req``
     - in
     - 1
     - north
     - One-cycle request pulse.
   * - ``cfg_we``
     - in
     - 1
     - north
     - Write when 1, read when 0, valid with ``cfg_req``.
   * - ``cfg_addr``
     - in
     - 12
     - north
     - Word address, valid with ``cfg_req``.
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - Write data, valid with ``cfg_req``.
   * - ``cfg_ack``
     - out
     - 1
     - north
     - One-cycle acknowledge pulse, registered.
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - Read data with ``cfg_ack`` (0 for a write), registered, 0 while ``cfg_ack`` is 0.
   * - ``mbist_en``
     - in
     - 1
     - north
     - BIST owns the macros while 1, and the channel is held disabled.
   * - ``mbist_we``
     - in
     - 1
     - north
     - Write command in this cycle.
   * - ``mbist_re``
     - in
     - 1
     - north
     - Read-and-compare command in this cycle.
   * - ``mbist_addr``
     - in
     - 8
     - north
     - Macro address of the command.
   * - ``mbist_bg``
     - in
     - 1
     - north
     - Data background, 0 all-zero, 1 checkerboard.
   * - ``mbist_inv``
     - in
     - 1
     - north
     - Write or expect the complement of the background.
   * - ``mbist_sel``
     - in
     - 3
     - north
     - Macro select, bit 0 ``u_hist_even``, bit 1 ``u_hist_odd``, bit 2 ``u_error_log``.
   * - ``mbist_clear``
     - in
     - 1
     - north
     - One-cycle pulse that clears the fail flags, the log write pointer and the freeze.
   * - ``mbist_fail``
     - out
     - 3
     - north
     - Sticky fail flag per macro, in the order of ``mbist_sel``, registered.
   * - ``scan_en``
     - in
     - 1
     - north
     - Shift enable and clock-gate test enable.
   * - ``scan_in``
     - in
     - 4
     - north
     - Chain inputs, connected when the chains are stitched after placement.
   * - ``scan_out``
     - out
     - 4
     - north
     - Chain outputs, tied to 0 in the RTL.

ADC interface
-------------

The samples are a valid-only stream with no back-pressure. The channel takes ``adc_data``,
``adc_word_time`` and ``adc_skip`` in every cycle in which ``adc_valid`` is high and the
channel is enabled (``CTRL.chan_en`` set, ``mbist_en`` low, out of reset), and discards them
otherwise. Each word holds 18 consecutive samples taken at one phase. The ADC interface
leaves a cycle without a word (``adc_valid`` low) only where its framing starts none
(*Eeklo-PRX integration notes*, ADC interface). The channel takes a cycle without a word at any
time and counts it in ``EMPTY``. A word with ``adc_skip`` high says that the ADC interface
dropped the sample just before its lane 0, and is counted in ``SLIPS``. Both count only while
the channel is enabled.

``adc_phase`` changes by at most 8 (8/64 UI) from one cycle to the next, counted the shorter
way round modulo 64. It is 0 from reset until the channel is first enabled, and it holds its
value while the channel is disabled or BIST runs. The ADC interface must take a new command
only at the start of a word and turn the shorter way round to it, and must report the command
it sampled at in ``adc_word_time[5:0]``. Its other obligations and the timing of the command
are given in *Eeklo-PRX integration notes*, section ADC interface, and the channel's use of
them under *Sampling and window* and *ADC phase command* in the specification.

Events
------

``ev_valid`` is high for one cycle per event, with ``ev_data`` in that cycle. Its timing is
given under *Channel event latency* in the specification. Two events can be one cycle apart,
and then the next comes at least 32 cycles later (after a loss of lock and a new lock).

.. list-table:: Channel event word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31:18]``
     - ``cw_num``
     - Low 14 bits of the codeword number.
   * - ``[17:8]``
     - ``time``
     - Grid time of the symbol that passed the threshold, in grid samples, modulo 1,024.
   * - ``[7:0]``
     - ``count``
     - The codeword's count after the cycle in which it passed the threshold.

Configuration port
------------------

The top sends at most one request at a time and a new one only after the last ``cfg_ack``. A
request in cycle ``t`` is answered as follows:

.. list-table:: Configuration port latency
   :header-rows: 1
   :widths: 50 50

   * - Access
     - ``cfg_ack`` in cycle
   * - Register read, any write, read of an unmapped address
     - ``t+2``
   * - History or log read during BIST (returns 0)
     - ``t+2``
   * - History or log read
     - ``t+2`` to ``t+8``

A write takes effect at the end of cycle ``t+1`` and is in force from cycle ``t+2``. A register
read returns the value held in cycle ``t+1``.

BIST commands
-------------

While ``mbist_en`` is high, a cycle with ``mbist_we`` writes the pattern into every selected
macro at ``mbist_addr``, and a cycle with ``mbist_re`` reads every selected macro and compares
the word one cycle later with the pattern. The pattern is the background, bit ``k`` of the word
at address ``a`` being ``k[0] XOR a[0]`` for the checkerboard, complemented when ``mbist_inv``
is 1. The 256x32 macro uses the low 32 bits. A mismatch sets the macro's bit of
``mbist_fail``, which stays set until ``mbist_clear`` or reset. The controller's sequence is
given under *Memory BIST* in the specification.


Top
===

Top ports
---------

.. list-table:: ``prx_top`` ports
   :header-rows: 1
   :widths: 22 6 7 10 9 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 677.6 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low.
   * - ``adc0_valid`` to ``adc7_valid``
     - in
     - 1 each
     - ``clk``
     - south
     - Channel N's sample valid, below partition N.
   * - ``adc0_data`` to ``adc7_data``
     - in
     - 108 each
     - ``clk``
     - south
     - Channel N's samples, routed straight to ``u_channel_N``.
   * - ``adc0_word_time`` to ``adc7_word_time``
     - in
     - 16 each
     - ``clk``
     - south
     - Channel N's word time, routed straight to ``u_channel_N``.
   * - ``adc0_skip`` to ``adc7_skip``
     - in
     - 1 each
     - ``clk``
     - south
     - Channel N's drop mark, routed straight to ``u_channel_N``.
   * - ``adc0_phase`` to ``adc7_phase``
     - out
     - 6 each
     - ``clk``
     - south
     - Channel N's sampling phase command, routed straight from ``u_channel_N``.
   * - ``ev_valid``
     - out
     - 1
     - ``clk``
     - north
     - An event word is offered.
   * - ``ev_data``
     - out
     - 64
     - ``clk``
     - north
     - ``{channel[2:0], cw_num[12:0], time_stamp[47:0]}``.
   * - ``ev_ready``
     - in
     - 1
     - ``clk``
     - north
     - The receiver takes the word offered in this cycle.
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - Register clock, 4.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - Register port reset, active low.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - Request, held until ``reg_ack``.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - Write when 1, read when 0, stable while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - north
     - Address, stable while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - Write data, stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - Acknowledge, held until ``reg_req`` falls.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - Read data with ``reg_ack`` (0 for a write), 0 while ``reg_ack`` is 0.
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - Shift enable and clock-gate test enable.
   * - ``scan_in``
     - in
     - 36
     - shift
     - north
     - ``[4N+3:4N]`` channel N's chains, ``[35:33]`` the top's ``clk`` chains, ``[32]`` its
       ``reg_clk`` chain.
   * - ``scan_out``
     - out
     - 36
     - shift
     - north
     - Same order as ``scan_in``. The top's own bits are tied to 0 in the RTL.
   * - ``bist_start``
     - in
     - 1
     - async
     - north
     - Level, a run starts on its rising edge.
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - north
     - Level, set at the end of a run or on a refused start.
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - north
     - Level, OR of the 24 macro fail flags of the run, valid with ``bist_done``.

The port budgets are given under *Timing budgets* in the specification.

Event link
----------

The link is a valid/ready interface on ``clk``. While ``ev_valid`` is high, ``ev_data`` is
stable, and the word is taken at a rising edge at which ``ev_valid`` and ``ev_ready`` are both
high. ``ev_valid`` does not depend on ``ev_ready`` in the same cycle, and ``ev_ready`` may be
high in any cycle. With ``ev_ready`` held high the link sends one word per cycle.

The events of one channel are sent in the order in which the channel raised them. The order
between channels is the one that the rules under *Event path* in the specification give, and
it is not the order of arrival. Between the channels and the port the top stores 49 words: two
in each channel's buffer, one in each of the eight event trunk stages, 24 in the FIFO and one in
the link's output register. An event is dropped and counted in ``EV_DROPS`` when its channel's
buffer is full, so once all 49 words are held every further event is dropped. With
``ev_ready`` held high no event is dropped.

.. list-table:: Top event word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[63:61]``
     - ``channel``
     - Channel 0 to 7.
   * - ``[60:48]``
     - ``cw_num``
     - Low 13 bits of the channel's codeword number.
   * - ``[47:0]``
     - ``time_stamp``
     - Time on the ADC's reference grid in grid samples, as defined under *Time stamps* in the
       specification.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The top raises ``reg_ack`` with ``reg_rdata`` (0 for a write) and holds both.
3. The host drops ``reg_req``.
4. The top drops ``reg_ack``. The host raises the next request only after that.

Outside reset, ``reg_ack`` rises within 16 ``reg_clk`` cycles of the first edge at which
``reg_req`` is seen high, and falls within 4 ``reg_clk`` cycles of the first edge at which
``reg_req`` is seen low. ``reg_rdata`` holds the read value for as long as ``reg_ack`` is high.

.. list-table:: Address map
   :header-rows: 1

   * - ``reg_addr[15:12]``
     - Target
   * - 0
     - Top registers, at ``reg_addr[11:0]``
   * - 1 to 8
     - Channel 0 to 7, ``cfg_addr = reg_addr[11:0]``
   * - 9 to 15
     - No channel. The top answers the access itself, with no channel access. Writes are
       ignored, reads return 0, and accesses are acknowledged as usual.

BIST and test
-------------

A run starts on a rising edge of ``bist_start``, which the top synchronizes into ``clk``. A
start held high through a reset must go low before it can start a run. ``bist_done`` and
``bist_fail`` are cleared by the next start and by reset, and ``bist_fail`` is valid once
``bist_done`` is high. ``bist_done`` rises once the fail flags of the farthest channel have
returned on the status trunk, within 5,200 ``clk`` cycles of the start. In mode
``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and the chains
shift from ``scan_in`` to ``scan_out``. Each chain has a fixed polarity that its netlist
decides (see the specification, section Test), so a tester takes it from the scan description
that comes with the netlist.


Channel registers
=================

Each channel has the registers below at ``cfg_addr`` (32-bit words). Bits not listed read 0.
Writes to read-only registers, to unlisted addresses and to the history and log are ignored,
and unlisted addresses read 0. Every access is acknowledged.

.. list-table:: Channel register map
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``CTRL``
     - rw
     - ``0x0000000E``
     - Channel control, below.
   * - ``0x001``
     - ``STATUS``
     - ro
     - ``0x00000000``
     - Lock, log and BIST state, below.
   * - ``0x002``
     - ``THRESH``
     - rw
     - ``0x00000010``
     - ``[7:0]`` threshold, an event is due when a codeword's count exceeds it. The count is
       compared before it saturates, so 255 raises the event at the 256th errored symbol.
   * - ``0x003``
     - ``SLICER``
     - rw
     - ``0x00000020``
     - ``[7:0]`` slicer level ``L``.
   * - ``0x004``
     - ``LOOP``
     - rw
     - ``0x00000202``
     - ``[4:0]`` ``kp_shift``, ``[12:8]`` ``ki_shift``.
   * - ``0x005``
     - ``PHASE_INIT``
     - rw
     - 0
     - ``[15:0]`` phase in 2^-16 UI, loaded into ``P`` while the loop is off.
   * - ``0x006``
     - ``LMS``
     - rw
     - see below
     - Step and mask, below.
   * - ``0x007``
     - ``LOG_POST``
     - rw
     - ``0x00000080``
     - ``[7:0]`` entries the log accepts after an event before it freezes.
   * - ``0x008``
     - ``ADC``
     - rw
     - 0
     - ``[3:0]`` ``delay``, the ADC interface's latency in cycles, which seeds the command's
       lead and trim.
   * - ``0x010`` to ``0x016``
     - ``COEF0`` to ``COEF6``
     - rw
     - ``COEF1`` ``0x40``, others 0
     - ``[7:0]`` signed used value of tap ``k`` (accumulator bits ``[17:10]``). A write loads the
       accumulator with the value shifted left by 10. Taps at or above ``FFE_TAPS`` read 0 and
       ignore writes.
   * - ``0x017``
     - ``H1``
     - rw
     - 0
     - ``[7:0]`` signed used value of ``h1``, written like a coefficient.
   * - ``0x020``
     - ``PHASE``
     - ro
     - 0
     - ``[15:0]`` phase accumulator ``P``, 2^-16 UI.
   * - ``0x021``
     - ``FREQ``
     - ro
     - 0
     - ``[23:0]`` loop filter frequency ``freq``.
   * - ``0x022``
     - ``TRIM``
     - ro
     - 0
     - ``[15:0]`` the command's trim ``T``, 2^-16 UI.
   * - ``0x023``
     - ``ADC_PHASE``
     - ro
     - 0
     - ``[5:0]`` the command register, as driven on ``adc_phase``.
   * - ``0x030``
     - ``CW_COUNT``
     - ro
     - 0
     - ``[16:0]`` number of the codeword in progress, ``cw_num``.
   * - ``0x031``
     - ``ERR_SYMBOLS``
     - ro
     - 0
     - Errored RS symbols counted while locked, including those of codewords later discarded.
   * - ``0x032``
     - ``EVENTS``
     - ro
     - 0
     - Events sent on ``ev_valid``.
   * - ``0x033``
     - ``SLIPS``
     - ro
     - 0
     - Marked words, taken with ``adc_skip`` high while the channel is enabled.
   * - ``0x034``
     - ``UNCHECKED``
     - ro
     - 0
     - Unchecked PAM4 symbols, counted whether or not the checker is locked: 19 for the cycle
       of a marked word (with the missing symbol), else 18 for the cycle before it.
   * - ``0x035``
     - ``LOG_DROPS``
     - ro
     - 0
     - Log entries dropped for register reads of the log.
   * - ``0x036``
     - ``EMPTY``
     - ro
     - 0
     - Cycles without a word (``adc_valid`` low) while the channel is enabled.
   * - ``0x400`` to ``0x7FF``
     - ``HISTORY``
     - ro
     - not reset
     - Half of a history word, address ``0x400 + {bank, word[7:0], half}``, half 0 is bits
       ``[31:0]`` (byte slots 0 to 3).
   * - ``0x800`` to ``0x8FF``
     - ``LOG``
     - ro
     - not reset
     - Error log entry at index ``addr[7:0]``, ``{cw_num[16:0], sym[9:0], mask[4:0]}``.

The counters ``0x030`` to ``0x036`` are 32 bits wide (``CW_COUNT`` 17), wrap, and are cleared
by reset and by ``CTRL.count_clear``, which wins over an increment in the same cycle.
``SLIPS`` and ``EMPTY`` count at the sample port, and a read whose request is in cycle ``t``
includes what ``adc_valid`` and ``adc_skip`` showed in every cycle up to and including ``t``. A
``count_clear`` with request ``t`` clears ``SLIPS`` and ``EMPTY`` of the samples up to cycle
``t``, and those from ``t+1`` on are counted.

A read of the checker's counters with request ``r`` includes in ``UNCHECKED`` the unchecked
symbols of checker cycles up to ``r``, in ``ERR_SYMBOLS`` and ``CW_COUNT`` the errored symbols
and the codewords completed in checker cycles up to ``r-1``, and in ``EVENTS`` the events on
``ev_valid`` up to cycle ``r+1``. ``STATUS.locked`` shows the lock that the checker uses in
cycle ``r+1``.

The history and log hold whatever the macros hold. They are not reset, and read as zero after a
complete BIST run.

.. list-table:: ``CTRL`` (``0x000``)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[0]``
     - ``chan_en``
     - rw
     - 0
     - Channel enabled. Clearing it drops lock, resets the phase and frequency and holds the
       command on ``adc_phase``.
   * - ``[1]``
     - ``cdr_en``
     - rw
     - 1
     - Timing loop on. While 0, ``P`` holds ``PHASE_INIT`` and ``freq`` is 0.
   * - ``[2]``
     - ``adapt_en``
     - rw
     - 1
     - LMS adaptation on.
   * - ``[3]``
     - ``prbs_sel``
     - rw
     - 1
     - 0 PRBS13Q, 1 PRBS31Q. A write that changes it drops lock.
   * - ``[4]``
     - ``log_clear``
     - w1, reads 0
     - 0
     - Sets the log write pointer to 0, unfreezes the log and restarts its post-event count.
   * - ``[5]``
     - ``count_clear``
     - w1, reads 0
     - 0
     - Clears the counters ``0x030`` to ``0x036``, so the codeword in progress becomes number 0.
   * - ``[6]``
     - ``line_invert``
     - rw
     - 0
     - The pattern checker takes the first Gray-decoded bit of every decision inverted, for
       seeding and for checking. Set it for an inverted line (a probe whose differential pair is
       swapped) that runs with an upright line's taps. A write that changes it drops lock. Added
       in release 1.2.

.. list-table:: ``STATUS`` (``0x001``)
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - ``[0]``
     - ``locked``
     - The pattern checker is locked.
   * - ``[1]``
     - ``log_frozen``
     - The error log is frozen after an event.
   * - ``[2]``
     - ``bist_active``
     - ``mbist_en`` is high, BIST owns the macros.
   * - ``[15:8]``
     - ``log_wp``
     - Error log write pointer, the index of the next entry. The entry of checker cycle ``t``
       is written in cycle ``t+3`` and first shows in a read requested in ``t+3``, so in traffic
       the pointer and ``log_frozen`` can trail the checker by up to three entries.

.. list-table:: ``LMS`` (``0x006``)
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``step``
     - Step added per lane vote, in 2^-10 of a coefficient LSB. Reset 4.
   * - ``[8+k]``
     - ``mask`` tap ``k``
     - Tap ``k`` adapts, for ``k < FFE_TAPS``. Bits of absent taps read 0 and ignore writes.
       Reset 1 for ``2 <= k < FFE_TAPS``, 0 for taps 0 and 1.
   * - ``[15]``
     - ``mask`` ``h1``
     - ``h1`` adapts. Reset 1.

With ``FFE_TAPS = 3`` the reset value of ``LMS`` is ``0x00008404``.


Top registers
=============

The top's registers are at ``reg_addr[11:0]`` with ``reg_addr[15:12] = 0``. They are all
read-only, so writes are ignored and acknowledged. Unlisted addresses read 0.

.. list-table:: Top register map
   :header-rows: 1
   :widths: 12 18 16 54

   * - Address
     - Name
     - Reset
     - Content
   * - ``0x000``
     - ``ID``
     - ``0x50525801``
     - Design identifier.
   * - ``0x001``
     - ``STATUS``
     - 0
     - ``[0]`` ``bist_busy``, ``[1]`` ``bist_done``, ``[2]`` ``bist_fail``, ``[3]``
       ``bist_refused``.
   * - ``0x002``
     - ``BIST_FAIL_MAP``
     - 0
     - ``[23:0]``, bit ``3N+m`` is macro ``m`` of channel ``N`` (``m`` in the order of
       ``mbist_sel``). Cleared by a start, set at the end of a run.
   * - ``0x003``
     - ``EV_DROPS``
     - 0
     - Events dropped at a full channel buffer, 32 bits, wraps. A drop is counted at most 6
       cycles after it, and drops of several channels in one cycle all count.
   * - ``0x004``
     - ``CHAN_EN``
     - 0
     - ``[7:0]``, bit N is the last value written to channel N's ``CTRL.chan_en``, taken when
       the write is sent to the channel.
   * - ``0x005``
     - ``EV_COUNT``
     - 0
     - Events sent on the link, 32 bits, wraps.
   * - ``0x006``
     - ``ADC_DELAY``
     - 0
     - Nibble ``[4N+3:4N]`` is the last value written to channel N's ``ADC.delay``, taken when
       the write is sent to the channel. The time stamps of channel N use slice N's own copy of
       the field, which takes the write up to five cycles later.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register read of the history and a history read-modify-write on the same bank
     - The read has the bank first, and the update waits one cycle. Neither corrupts the
       other. The read includes every codeword that ended more than 8 cycles before the
       request, and for a codeword that ends closer to it the order is free, so the read returns
       the word before or after that codeword's update.
   * - A register read of the log in the cycle of a log write
     - The read wins. The entry is dropped without advancing the write pointer, counted in
       ``LOG_DROPS`` and counted against ``LOG_POST`` if the log is counting down.
   * - Any register access during BIST
     - Registers behave as usual. History and log reads return 0 with a normal acknowledge
       (2 cycles), the channel's ``STATUS.bist_active`` and the top's ``STATUS.bist_busy``
       are 1, and the channels are held disabled. The collars have sole use of the macros.
   * - A write to ``CTRL.chan_en`` during BIST
     - The write is stored and acknowledged, and the top's ``CHAN_EN`` bit follows it. The
       channel stays disabled until BIST releases the macros and then starts with a window
       fill. The other fields of the write, ``line_invert`` included, are stored and read back
       as at any time.
   * - A ``CTRL`` write that changes ``line_invert`` or ``prbs_sel``
     - Lock is dropped when the write acts, whether or not the checker was locked, and the
       checker seeds again from the next checker cycle with the new field. A write that leaves
       both as they were does not touch lock.
   * - A ``CTRL`` write in a cycle without a word (``adc_valid`` low), or while the channel is
       disabled
     - The write is stored and read back as in any other cycle. The checker takes the new
       ``line_invert`` from its next checker cycle, or from the first one after the channel is
       enabled.
   * - A BIST start while any ``CHAN_EN`` bit is set
     - Refused: ``bist_done`` and ``STATUS.bist_refused`` are set, ``bist_fail`` and
       ``BIST_FAIL_MAP`` are 0, and nothing else changes.
   * - A BIST start while a run is busy
     - Ignored.
   * - Events of two or more channels in one cycle
     - Each is stamped in its arrival cycle and written into its own channel's buffer. Each
       slice's trunk stage alternates between its own buffer and the stage upstream of it, and
       the centre alternates between the west and east sides, taking at most one word per cycle
       into the FIFO. The order is given under *Event path* in the specification. Stamps do not
       depend on the wait.
   * - Two events of one channel in consecutive cycles
     - Both fit the channel's two-entry buffer and leave in order.
   * - FIFO full (``ev_ready`` low)
     - The link holds its word. The centre takes nothing while the FIFO holds 24 words, and
       events wait in the trunk stages and the buffers. An event that finds its channel's
       buffer full is dropped and counted in ``EV_DROPS``, and every channel's events keep
       their order.
   * - A write to a coefficient or ``H1`` in a cycle with an LMS update
     - The write wins.
   * - ``CTRL.count_clear`` in a cycle with a counter increment
     - The clear wins.
   * - A write to a channel's ``ADC.delay`` while events are in flight
     - The top's ``ADC_DELAY`` copy changes when the write is sent, the slice's copy when the
       request reaches the slice, up to five cycles later, and the channel's field when the
       write lands. An event is stamped with the slice's copy as it is in the event's arrival
       cycle, and its stamp is unchanged as long as the estimate stays within 512 grid samples
       of its time (see *Time stamps* in the specification).
   * - ``CTRL.log_clear`` while the log counts down or is frozen
     - The log restarts empty at index 0 and waits for the next event.
   * - A register access while either domain is in reset
     - No acknowledge while either domain is in reset. A request held high across the reset
       is served after both resets end, with ``reg_ack`` within 24 ``reg_clk`` cycles of the
       later end.
   * - ``reg_rst_n`` alone asserted during an access
     - A channel access already sent completes in the channel, so a write may take effect,
       and its answer is ignored. The answer carries the access's tag, which differs from the
       next access's tag, and with a reset of at least the minimum length it arrives during the
       reset, so it is never taken as a later access's answer. Nothing is specified for a
       shorter reset; the strip bench runs resets of 2 to 4 ``reg_clk`` cycles, after which
       the next access is served with its own data. A request still high after
       the reset is served again. Every write can be repeated without harm, and a repeated log
       read can drop one more log entry. A ``CTRL`` write that sets ``line_invert`` is taken
       whole or not at all, and its repeat stores the same value again without dropping lock.
   * - ``rst_n`` alone asserted during an access
     - The channels, the bus and the ``clk`` half of the crossing are reset, and the request
       is served after both resets end. A write that reached a channel before the reset is
       overwritten by the reset values and applied again after it, so ``line_invert`` reads 0
       until then.


Resets
======

Each reset has a minimum length of 32 ``reg_clk`` cycles (128 ns) with both clocks running,
alone or together with the other. The derivation is under *Resets* in the specification. No
port accepts a transfer while the logic behind it is in reset. The partitions discard samples,
``ev_valid``, ``cfg_ack``, ``reg_ack``, ``mbist_fail``, ``bist_done`` and ``bist_fail`` are 0,
``ev_ready`` has no effect, and the top sends no ``cfg_req`` to a channel in reset.
The command on ``adc_phase`` (and ``adc*_phase``) is 0 within 10 ``clk`` cycles of the core
reset's start, the time that the reset needs to reach every ``clk`` register, and stays 0 until
the channel is enabled.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets every ``clk`` register at the top (cycle counter and the slices' copies of it,
       event pipelines, buffers, trunk stages, FIFO and link, top registers including
       ``CHAN_EN``, ``ADC_DELAY``, ``EV_DROPS`` and ``EV_COUNT``, the slices' ``ADC.delay``
       copies, the access tag, the BIST controller, the valid and control bits of every trunk
       and the ``clk`` half of the crossing) and every register of the eight partitions, so
       every channel register returns to its reset value and the channels are disabled and
       unlocked. Through its synchronizer into ``reg_clk`` it also resets the ``reg_clk`` half
       of the crossing. The macros keep their content. A BIST run in progress is abandoned and
       leaves partial patterns in the macros.
   * - ``reg_rst_n``
     - Resets the ``reg_clk`` half of the crossing and, through its synchronizer into
       ``clk``, the ``clk`` half, which stays in reset until it sees the ``reg_clk`` half
       leave its own. Samples, events, BIST, the access tag and every channel and
       top register go on unchanged.

The first access after a reset ends is served normally, and so is an access raised in the
first cycle after the end.
