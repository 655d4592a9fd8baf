The locked workload run on eight bench seeds, release 1.0 against release 1.1
=============================================================================

Why: the locked testbench's ``workload`` run fails on release 1.1's RTL and is listed in
``signoff/pending``. The listed reason held that release 1.0's RTL fails the same run with 5 of
8 seeds; this run puts release 1.1's RTL beside it on the same seeds.

What ran, on 2026-12-24: the locked top bench (``tb/prx_top_tb.sv``, the same file at both
commits) with the design's and the bench's files in the order that ``design.json`` lists them,
built by Verilator 5.046 as the sign-off command runs benches
(``verilator --binary --timing -j 4 -Wno-fatal --top-module prx_top_tb FILES``), then
``+test=workload +seed=N`` for N = 1 to 8 on each build:

- release 1.0: a clean clone of ``7074ac5``;
- release 1.1: the sources of ``1cc3b77``, whose RTL and model are those of the release run of
  ``0ee5403`` (record *prx_signoff_3*).

A run fails when it prints a ``BENCH FAIL`` line. "Events in the window" is each channel's count
of codeword events between the two sets of ``CW_COUNT`` reads; "words" is the bench's count of
event words compared with the model over the whole run.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1.0: symbols per cycle
     - 1.0: channels that fail
     - 1.0: events in the window, channels 0 to 7
     - 1.0: words
     - 1.1: symbols per cycle
     - 1.1: channels that fail
     - 1.1: events in the window, channels 0 to 7
     - 1.1: words
   * - 1
     - 144
     - none
     - 7 7 7 7 7 7 7 7
     - 88
     - 108
     - 3, 5
     - 6 6 6 6 6 6 6 6
     - 80
   * - 2
     - 108
     - 1, 7
     - 7 7 7 7 7 7 7 7
     - 89
     - 126
     - 3
     - 6 6 6 6 6 6 6 7
     - 81
   * - 3
     - 144
     - none
     - 7 7 7 7 7 7 7 7
     - 88
     - 126
     - 7
     - 6 6 6 6 6 6 6 6
     - 80
   * - 4
     - 108
     - 3, 7
     - 7 7 7 7 7 7 7 7
     - 88
     - 108
     - 5, 7
     - 6 6 6 6 6 6 6 6
     - 80
   * - 5
     - 108
     - 3, 7
     - 7 7 7 7 7 8 7 7
     - 89
     - 108
     - 3, 7
     - 6 7 6 6 6 6 6 7
     - 85
   * - 6
     - 108
     - 1, 7
     - 7 7 7 7 7 8 7 7
     - 90
     - 108
     - 3, 7
     - 6 6 6 6 6 6 6 6
     - 80
   * - 7
     - 144
     - none
     - 7 8 7 7 7 7 7 7
     - 89
     - 126
     - 3
     - 6 6 6 6 6 6 6 6
     - 80
   * - 8
     - 126
     - 7
     - 7 7 7 7 7 7 7 7
     - 88
     - 126
     - 3
     - 6 6 6 6 6 6 6 7
     - 81

Release 1.0 passes with seeds 1, 3 and 7 and fails with the other five. Release 1.1 fails with
all eight. The window between the two sets of reads is 1,327 cycles at release 1.0 and 1,351 at
release 1.1, on every seed, and the bench time of both sets depends only on the access
latencies, not on the seed.

What this shows: the difference is not the seed's luck alone. At release 1.1 the window holds
one codeword event fewer on nearly every channel and seed (6 against 7), and the whole run
compares 80 to 85 event words instead of 88 to 90. The 200 injected errors, 136 symbols apart,
span 10 codewords of 2,720 symbols, so at least one of release 1.0's 11 events a channel comes
from a codeword that the injection covers only in part, at its start or its end. By reasoning,
not traced in these runs: whether such a codeword reaches the threshold depends on where the
codeword boundaries fall against the first injected error, and that follows from the bench
time of the configuration writes and of the injection, which the longer accesses through the
trunks move. With 6 events a channel has 5 spacings, and the run wants 5 of them within 5 grid
samples of a codeword, so a single trigger that comes early by about one error spacing fails
that channel; with 7 events, such a trigger at either end of the window still passes.

What was not done: no design change was tried on this account. By counting registers (not by a
run), no way was found to give every channel's access release 1.0's latency in ``reg_clk``
edges without taking out registers that the architecture places in every slice on every trunk:
the return path from partition 0 holds five registers (one in each of the four western slices,
and the acknowledge toggle) where release 1.0 had three. A change that only moves the phase
would pass or fail by the same chance as above. The partition,
whose DFE spreads the errors, does not change in this release.

Later: the record *workload_cause* (``make workload-study`` at ``eed6721``) traces the early
triggers to natural errored symbols on the bench's inverted lines, on which the partition's
timing loop settles off the symbol centre. With the stimulus and window at fixed cycles, release
1.0 and release 1.1 give the same stamps and the same spacing verdicts. The reading above, that
the run rests on release 1.0's access latency, holds only in that the latency moves the
placement. The seed table above stands, and that record's study reproduces it.
