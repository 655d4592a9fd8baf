prx_top strip 2: the centre split by function, scan chains kept off its middle, 42 rows
=======================================================================================

The first routed top of release 1.1 froze the strip at 56 rows (820.96 x 141.75 um, 116,371 um2),
2.7% over the area goal of 113,300 um2. This run brings it to 42 rows (820.96 x 137.97 um,
113,268 um2) with the same RTL, the partition's release views and the same timing targets,
margins and tree settings. It was built in a scratch copy of commit ``5bf908b`` with the flow's
eight threads, and the partition was not rebuilt.

Cause
-----

The first attempt blamed the FIFO's word enables and read selects, which crossed the middle of
the centre because its bit columns spanned the whole centre. We split the centre by function
first, with the register port, bridge, top registers, BIST controller and reset pipeline in a
control half on the west and the FIFO and link in an event half on the east. At 42 rows the
trial global route still left 2,065 congested edges, nearly all of them in the event half. We
counted the nets whose pins span each cut of the strip on the globally placed top and sorted
them by the groups they join. Three kinds filled the event half:

- About 80 scan hops between FIFO flops and control registers crossed x = 420 um directly
  (FIFO words into the bridge, the top registers into FIFO words). Another 57 nets ran from
  control cells to buffers in the event half, which we did not trace further. The middle clk
  chain (``scan_in[34]``) was ordered by distance from the die's centre line, so consecutive
  flops alternated between its west and east sides and nearly every hop crossed the middle.
  That chain lies over the centre whatever the floorplan. With the first attempt's own floorplan
  and only the chain order changed, 42 rows went from 3,397 congested edges to 1,066.
- The nets between slices 3 and 4 and their partitions. The partition's north pins lie between
  19 um and 76 um of its width, so with the centre over both partitions, slice 4's 143 pin nets
  ran back under the event half, and slice 3's under the control half.
- The FIFO's own wiring, which now stays in the event half as intended.

Fix
---

- ``flow/top/scan.tcl``: each chain starts at the end of its span nearer its ``scan_in`` pin,
  runs out along the upper half of its rows and comes back along the lower half. The side chains
  are ordered as before. The middle chain no longer zigzags.
- ``flow/top/floorplan.tcl``: the groups are ``control`` and ``events`` in place of ``centre``.
  They are found by instance name (``u_centre.u_fifo``, ``u_centre.u_event_link`` and
  ``u_centre.u_top_regs.ev_drops`` for the event half, every other ``u_centre`` register for
  the control half). Gates vote as before, and the event link's output ports count for the
  event half. The strip height now counts the nets across three cuts (beside the centre on
  each side and at its middle). The event half is sized at ``TOP_EVENT_UTILIZATION`` (0.75),
  because most of its cells are the FIFO's flops, and the narrower centre brings slices 3 and 4
  25.5 um over their partitions (18.9 um before). The FIFO's bit columns cover only the event
  half.
- ``flow/top/pins.tcl``: the event data bits stand over their columns in the event half, with
  the link's handshake at that half's middle. The clock and ``rst_n`` go between the halves,
  and the register port, BIST and test pins go over the control half.
- ``flow/top/power.tcl``: the FIFO's flops are unplaced while the taps go in and are then held
  again at their places. The tap placer drops every tap whose site a placed cell covers. With
  the denser columns, rows of the event half had no tap over 150 um, and sign-off's placement
  check failed on the first routed 42-row build (835 cells, up to 62.3 um from a tap).
- ``EV_DROPS`` joins the event half. Its adder takes both drop trunks in one cycle, and from the
  control half the east count crossed the whole event half. With the taps in, that path read
  -108.8 ps at global route, under the -40 ps floor.
- ``flow/top/top.mk``: ``TOP_STRIP_ROWS := 42``, ``TOP_EVENT_UTILIZATION := 0.75``.
- The top check's cases were written again from the new placed top
  (``tests/cases/make_top_cases.py``), and the strip-row case now expects the 137.97 um die. The
  rules in ``flow/check_top.py`` did not change. All 11 runs of ``tests/test_check_top.py`` pass,
  and every bad case fails on its own lines.

Trials
------

All trials are 820.96 um wide. The congested edges are those over the adjusted capacity in the
placement stage's trial global route.

.. list-table::
   :header-rows: 1

   * - Rows, die height
     - Floorplan
     - Congested edges
     - Outcome
   * - 56, 141.75 um
     - first attempt (commit ``5bf908b``)
     - 376
     - placement +30.7 ps, as recorded there
   * - 42, 137.97 um
     - first attempt
     - 3,397
     - from the first attempt's record
   * - 42
     - first attempt, new chain order
     - 1,066
     - centre 303 to 518 um, off partitions 3 and 4
   * - 42
     - split, event half at 0.45, old chain order
     - 2,065
     - global route -163.4 ps, stopped at the floor
   * - 42
     - split, event half at 0.65, old chain order
     - 1,408
     - not routed
   * - 42
     - split, new chain order, event half at 0.45 / 0.55 / 0.65 / 0.75
     - 437 / 374 / 64 / 39
     - at 0.75 routed, 0 markers, +23.7 ps setup and +9.7 ps hold in the flow. Sign-off failed
       taps
   * - 40, 137.43 um
     - same, 0.65 / 0.75
     - 572 / 440
     - not routed
   * - 38, 136.89 um
     - same, 0.65 / 0.75
     - 893 / 929
     - not routed
   * - 42
     - taps fixed
     - 35
     - global route -108.8 ps (``EV_DROPS`` from slice 4), stopped
   * - 42
     - taps fixed, ``EV_DROPS`` in the event half (final)
     - 10
     - routed, sign-off below

Nets across the strip, counted on the globally placed top (pin spans, buffers included):

.. code-block:: text

   split, old chain order (event half at 0.65): x=380 301, x=420 431, x=460 370
   final:                                       x=384 236, x=420 268, x=460 327
   floorplan: nets across the strip: 188 beside the centre on the west, 224 at its middle, 190 on the east, height for wires 12.29 um
   floorplan: strip estimate 46 rows, frozen at 42

The estimate takes half the M4 and M6 tracks and so asks for 46 rows. The trials route at 42.

Final build
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Notes
   * - placed (ideal clocks)
     - +25.4
     - +0.3
     - 10 congested edges in the trial
   * - clock tree
     - +8.3
     - +8.4
     -
   * - global route, before repair
     - -31.8
     - -15.6
     - TNS -504 ps, no overflow beyond the raw tracks
   * - global route
     - +16.1
     - +0.5
     - floor passed (scan_en and test_mode held)
   * - routed, extracted (before ECO)
     - +11.0
     - +7.6
     - 0 router markers
   * - final
     - +10.4
     - +19.8
     - 0 markers, hold ECO ended 0.2 ps short of its 20 ps margin

Sign-off on this build (``--only timing,placement,macros,grid,routing``, then ``placement,goals``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   figures: die_area_um2=1.1327e+05 cell_area_um2=4156.8 wire_length_um=2.3656e+05 period_ns=0.6776 setup_slack_ns=0.003773 hold_slack_ns=0.015581
   SIGNOFF PARTIAL prx_top (not signed off): 12 passed
   goals: die_area_um2 1.1327e+05 (at most 1.133e+05) pass

.. list-table::
   :header-rows: 1

   * -
     - 56 rows (first attempt)
     - 42 rows (this run)
   * - Die
     - 820.96 x 141.75 um, 116,371 um2
     - 820.96 x 137.97 um, 113,268 um2
   * - Setup at sign-off (SS)
     - +13.1 ps
     - +3.8 ps
   * - Hold at sign-off (FF)
     - +17.0 ps
     - +15.6 ps
   * - Clock skew, port skew
     - 23.1 ps, 15.1 ps
     - 26.7 ps, 12.0 ps
   * - Top cell area after routing
     - 4,260 um2
     - 4,157 um2

The tightest setup path at SS is ``ev_ready`` into the FIFO's ``read_ptr[2]`` (+3.8 ps). Three
hold buffers (about 65 ps) sit on its D input. The tightest hold path is a scan hop inside slice 4.

Not run or not met
------------------

- Static IR was not run on this build. The first attempt's trial on a 42-row outline, with the
  release 1.0 netlist and the real bumps, read 1.16% at the workload's power (north edge 12.97 um
  beyond the last bump row, as here).
- DRC, LVS, antenna, power, equivalence, the benches on the final netlists and flat timing were
  not run on this build.
- Setup margin at sign-off is thin (+3.8 ps on the ``ev_ready`` input budget), and the flow's
  hold ECO stops at +19.8 ps against its 20 ps margin.
- The strip estimate (46 rows) is conservative against the routed 42. ``TOP_ROUTING_SHARE`` was
  left at 0.5.
- Slices 3 and 4 still lie partly over partitions 2 and 5, since the centre fills most of the
  width over partitions 3 and 4.
