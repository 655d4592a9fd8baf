RTL freeze
==========

The RTL is frozen at commit ``d174fd6``, the last change to ``rtl/``. From here an RTL change
needs a reason from a report, a review or a failing test, written in its commit and in a run
record. The outline below is fixed with it.

Outline
-------

The figures come from ``make channel channel-route`` and ``make top top-route`` on that RTL at
four threads, and from the project's own floorplan checks (``make channel-routed-check`` and the
placed top's ``make top-check``).

====================================  ==================================
Figure                                Value
====================================  ==================================
Partition die                         95.20 x 123.39 um (aspect 1.296)
Partition utilization, routed         66.1% of the core, fill and decap left out
Partition cells, synthesized          35,563 (``FFE_TAPS`` = 3)
Partition SLVT share, routed          22.7%
Channels between partitions           8.478 um each (partition pitch 103.68 um)
Top die                               820.96 x 152.82 um
Top strip                             97 rows, 11.9% of its area in cells
====================================  ==================================

The partition's outline follows from its synthesized area, the scan growth and an allowance of
9% for the clock tree and repair, at 66% and an aspect of 1.3 (the floorplan script gives the
derivation). Eight partitions on an 8.64 um grid of origins leave channels of 8.478 um, under the
specification's 10 um. The strip's height is set by the wires between the partitions and the
strip rather than by its cells, which is why its utilization is low (run record
``prx_top_strip``).

Open at the freeze
------------------

Three channel runs fail, and are listed in the sign-off pending list: ``ssc_down`` and
``ppm_up`` (a linear interpolator at one sample per symbol cannot follow a frequency offset, the
second review's first case) and ``lossy_adapt`` (lock lost with the loop closed on an adapted
lossy line). Both need an architecture decision with the customer, not a local RTL fix, so
they stay open across the freeze. Because every run must pass for them, the channel's coverage
and mutant checks have not run.

Changes after the freeze
------------------------

==========  ==================================================================================
Commit      Change and its reason
==========  ==================================================================================
1467203     The history unit merges its count into the word by constant byte selects. The
            sign-off mutant check simulates the synthesized form, in which the variable
            part-select read with its offset dropped, so the top's baseline runs failed there
            (run record ``mutants``). Behaviour is unchanged. The layout figures above were made
            on ``d174fd6``.
35b2128     The phase detector gets a tap of its own, equal to the adapted h1 while the timing
            loop is open and held once it closes. Reason: the failing ``lossy_adapt`` run
            (listed at the freeze), in which the adapted h1 hid the early side of the symbol
            from the detector and the loop walked early until it lost lock. The run now passes.
e4d1574     The detector's tap is clamped to 8 bits and kept in one register set rather than
            one per lane group. Reason: the partition's planned utilization at the frozen
            outline, which the previous change raised from 66.1% to 67.3%; it is 66.2% now.
3ddcd6f     Not an RTL change: the partition's floorplan holds the frozen outline (1,743 sites
            by 453 rows, 95.20 x 123.39 um) instead of sizing the die from each netlist, so the
            two changes above leave the outline, the channels and the top's die as frozen.
c224f82     The steered ADC phase, at both levels: new ports ``adc_word_time``, ``adc_skip`` and
            ``adc_phase`` on the south edge, a two-way window select on the residue, the
            command path, marked drops and grid-time stamps (specification, sections Sampling
            and window and ADC phase command). Reason: the failing ``ssc_down`` and
            ``ppm_up`` runs listed at the freeze, and the plan's change that settles them.
            Synthesis fell from 35,658 cells to 35,115, since the 54-sample window went.
7b53384     Skip prediction in the command path. Reason: the ``ssc_down`` run still counted
            147 errored symbols, all in the windows after an empty cycle (run record
            ``prx_channel-10``). Synthesis: 35,480 cells and 6,743 um2. Routed at the frozen
            outline: 66.7% utilization, below the 67% that the issue sets as the point to
            recover area.
f27326d     Not an RTL change: the top's strip keeps the 97 rows frozen with the outline, where
            the floorplan's estimate from the new netlist asked for 99 and grew the die past
            the locked 125,460 um2.
3410bd7     Release 1.1's partition revision: the detector tap's half of FFE tap 2 is taken
            with the main tap's sign, in the specification (25c0b19), the reference model
            (06b4054) and ``prx_lms``. Reason: the failing strip bench run ``line_polarity``
            and the locked top bench's ``workload`` run, which both came from inverted lines
            settling about 0.34 UI off the symbol centre (run record ``workload_cause``). The
            outline, floorplan, pins, grid and memories stay as frozen.
==========  ==================================================================================
