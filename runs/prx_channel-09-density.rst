prx_channel-09: placement density against the empty margins
===========================================================

The routed partition of the last whole run left the west and east margins beside the FFE band
empty: global placement packed the cells to its target density of 0.72 over a core that they
fill to 66%. Whether that packing or a spread over the whole core is better was judged on the
routing congestion, the static IR map and timing, with everything else equal.

Runs
----

Both layouts were built from commit ``49c7434`` (the RTL and flow of run 08) in build folders
of their own, ``make channel channel-route THREADS=4 PLACE_DENSITY=D``, and each routed DEF
was checked with ``signoff run --only ir`` (four jobs) on a copy of the partition's
configuration that points at that build. The 0.72 layout is the flow as committed; the third
build at 0.68 was routed but not run through the IR check.

.. list-table::
   :header-rows: 1

   * - Density
     - Wire length (um)
     - Global-route gcells over capacity
     - Setup SS / hold FF after route (ps)
     - Static drop VDD / VSS (sign-off IR)
   * - 0.72
     - 190,681
     - 4 (each one track over, between the SRAMs)
     - +12.5 / +10.0
     - 0.60% / 0.45%
   * - 0.68
     - 193,441
     - 4
     - +9.9 / +9.9
     - not run
   * - 0.64
     - 208,924
     - 5 (same place)
     - +11.6 / +7.8
     - 0.46% / 0.45%

Reading
-------

At 0.64 the cells fill the core from edge to edge (picture of its placement kept with the run's
build, not committed). The few congested gcells sit in the channel between the SRAMs at the
north pins in every run, so the packing did not relieve them and the spread does not add to
them. The spread lowers the worst VDD drop by a quarter, because the FFE band's current spreads
over more rail length between the M6 straps, and it leaves VSS alone, whose worst point is at
the error log's macro grid. It costs 9.6% more wire, which setup absorbs (+11.6 against +12.5
ps, within the run-to-run spread of the repair), and about 2 ps of hold margin at FF.

Decision
--------

The flow places at a density of 0.64 from now on (``PLACE_DENSITY`` in the partition's
configuration). The partition's IR budget is the tighter of the two levels' shares, and the
hold margin after the change (+7.8 ps) still covers the 4 to 6 ps that flat timing loses
against the block alone. The first whole run on the steered-ADC RTL is the check of this
decision.
