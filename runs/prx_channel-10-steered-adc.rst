prx_channel-10: steered ADC phase, from the failing down-spread run to an error-free one
=======================================================================================

The first full pass left ``ssc_down`` and ``ppm_up`` failing: a linear interpolator at one
sample per symbol cannot follow a frequency offset on a free-running ADC. The plan changed so
that the ADC samples on a clock whose phase the channel steers and the interpolator applies only
the residue (specification, sections Sampling and window and ADC phase command). This record
gives the runs that decided the details, in order.

1. First RTL and model (commits ``c224f82``, ``9c7eef4``)
---------------------------------------------------------

The design and the reference model agreed cycle for cycle on every channel and top run, on
``adc_phase``, events and register reads. 11 of 12 channel runs and all top runs passed;
``ppm_up`` (+100 ppm, a -0.2 precursor, threshold 0, drops on both sides of an SSC turning
point) passed with lock kept and no event. The same benches failed 11 of 12 channel runs on a
free-running ADC (``+adc_free``), for example ``workload: no lock within 1500 cycles``, and
``+adc_no_phase`` tripped the residue bound on ``workload``.

``ssc_down`` (5,000 ppm, one whole 33 kHz period of 44,718 cycles, ``ADC.delay`` two cycles
above the ADC's latency) failed. With the reset gains (``LOOP`` ``0x0202``) lock was lost about
800 cycles into the ramp, so the run sets the gains. With ``0x0101`` lock held and ``FREQ``
reached 1,500,797 at the bottom (1,509,949 for 5,000 ppm), but 147 RS symbols were errored and
41 events raised.

2. Frequency step per fired word (commit ``d162865`` and the RTL after it)
---------------------------------------------------------------------------

Reasoning and a scratch bench showed that the loop filter added the frequency part of the step
at ``s9``, so an empty cycle left ``P`` one step ahead of the words for eight windows. The step
now goes with the fire. In the model's scratch runs the windows with a residue of 0.0625 UI or
more fell from 1,200 to 720, and errored symbols from about 760 to 410 on that bench's line.

3. Cause of the remaining errors (an investigation on scratch copies of the bench)
-----------------------------------------------------------------------------------

101 of the 102 errored checker cycles came 3 to 8 cycles after an empty cycle, in windows with a
residue between -4,300 and -6,400 (1/65,536 UI). The ADC model was checked against the
waveform (each word's samples at the instants its word time claims, 0.47 LSB rms, around the
skips too), and the interpolated phase against the symbols (lane 9 timing the same with and
without the residue). The cause was amplitude: at a residue of -0.085 UI the linear
interpolation over one UI gives the reference line's cursors as 0.161, 0.883, 0.378, 0.110
(pre, main, post 1, post 2) against 0.100, 1.000, 0.350, 0.100, and the measured error of the
interpolated points rose from 0.95 to 2.4 LSB rms. The residue came from the command: the ADC
takes one command a word and skips a word start every 18 upward wraps, and the word after the
skip took a command two steps on until the empty cycle reached the window. An oracle in the
bench that gave the ADC the right command after each skip took the errored symbols from 147 to
1. The same run at 2,500 ppm, where the residue is half, gave 1.

4. Skip prediction and loop gain (commits ``7b53384`` and the model after it)
------------------------------------------------------------------------------

The command path mirrors the ADC's framing from its own wraps and takes one ``F`` off the target
from the predicted skip until the gap reaches the window (specification, section Skip
prediction). On ``ssc_down`` the prediction was set 111 times, each cleared by its gap after 6
cycles, and the largest residue fell from 0.097 to 0.024 UI; errored symbols fell from 147 to 1.
The last one sat on lane 17 at the bottom turning point with no residue near it: the loop's lag
at the turn plus the drift of the lanes across a word. Three gain settings were run once each on
the same stream:

.. list-table::
   :header-rows: 1

   * - ``LOOP``
     - Errored symbols
     - ``FREQ`` at the bottom
     - Largest residue (UI)
   * - ``0x0101``
     - 1
     - 1,500,797
     - 0.024
   * - ``0x0001``
     - 0
     - 1,509,667
     - 0.024
   * - ``0x0100``
     - 0
     - 1,483,158
     - 0.028
   * - ``0x0000``
     - 0
     - 1,500,867
     - 0.029

``ssc_down`` sets ``0x0001`` (``ki_shift`` 0, the highest integral gain, damping near 0.85 by
the specification's estimate). These gains were chosen on this one stream and seed; the
sign-off bench runs the design on further seeds at gate level.

Layout on the new RTL
---------------------

From a clean build folder (``make channel channel-route channel-gds channel-views``, 8 threads,
placement density 0.64): 35,480 cells and 6,743 um2 after synthesis (35,658 and 6,747 um2
before the change; the 54-sample window's shifter went, the command path, the word times and
the marks came in), 64% utilization placed and 66% routed at the frozen outline, setup +9.9 ps
at SS and hold +10.0 ps at FF in the flow's own final report, no router violations.
