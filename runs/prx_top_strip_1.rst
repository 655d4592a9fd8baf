prx_top strip 1: slices joined by trunks, outline, IR and first routed top
=================================================================================

The top of release 1.1 is built from the RTL of commit ``2a199fc`` (eight ``prx_top_slice``
instances over their partitions and ``prx_top_centre`` between slices 3 and 4), with the
partition's release views reused unchanged. The floorplan finds the slices and the centre by
instance name. Registers keep their module path (``u_slice_N.`` and ``u_centre.``), and every
other gate joins the group that most of its loads belong to, so each group gets a region of the
strip over its own partition, and the centre the middle. The regions steer global placement
only and are removed after it. The event FIFO's 24 words by 64 bits are set in bit columns across
the centre, and the event word's data pins stand over their columns.

Strip height
------------

The floorplan's estimate from the netlist asks for 39 rows:

.. code-block:: text

   floorplan: top cells 2731.1 um2 after the scan swap (386.7 um2 of it), height for cells 8.50 um
   floorplan: 188 trunk nets beside the centre on the west side, 190 on the east, height for wires 10.42 um
   floorplan: strip estimate 39 rows, frozen at 56

At 39 rows the die would be 820.96 um by 137.16 um (112,603 um2), inside the target of
113,300 um2. It does not route. The trunks beside the centre fit, but the middle of the centre
carries far more than they do: the request trunk and the BIST commands to both sides, one side's
events, answers and status, and the FIFO's word enables and read selects. With the FIFO left to
global placement about 720 nets crossed the centre's middle (counted from the placed nets'
extents), where M4 and M6 offer some 380 tracks at 39 rows. Bit columns for the FIFO took that to
about 620, and the event data pins over their columns to about 565.
The trial global route of the placement stage then gave:

.. list-table::
   :header-rows: 1

   * - Strip rows
     - Die height (um)
     - Congested edges
     - Outcome
   * - 39
     - 137.16
     - 4,925
     - global route overflows
   * - 42
     - 137.97
     - 3,397
     - global route overflows (GRT-0116)
   * - 48
     - 139.59
     - 1,264
     - not routed
   * - 52
     - 140.67
     - 578
     - global route passes, but reads -40.9 ps of setup, under the -40 ps floor
   * - 56
     - 141.75
     - 376
     - routed, no router marker, setup +15.5 ps, hold +20.1 ps in the flow
   * - 60
     - 142.83
     - 38
     - routed, setup +16.0 ps, hold +20.0 ps in the flow

The rows of 39, 42 and 48 were run before the link's handshake pins moved to the middle, the rest
after. The outline is frozen at 56 rows (``TOP_STRIP_ROWS``): 820.96 um by 141.75 um,
116,371 um2. That is 7.2% below release 1.0's 125,459 um2 and 2.7% above the target, and the
sign-off goal on the die area fails.

IR before the outline
---------------------

The bumps keep their 50 um checkerboard. Rows of bumps lie at y = 25, 75 and 125 um for every
outline between 137 um and 175 um, so the new north edge loses no row against release 1.0's
152.82 um: it lies 12.97 um beyond the last row at 42 rows and 16.75 um at 56, against 27.82 um
in release 1.0. ``make top-power-sources`` gives the same 1,215 feed points as the committed
configuration for both outlines.

The trial ran on the release 1.0 netlist and model placed at 42 rows (137.97 um), with a rough
route only for extraction (19,113 router markers left), because the new RTL's workload run does
not pass yet. Power was 485.8 mW, of which 480 mW is the eight partitions counted at 60 mW.

.. code-block:: text

   PASS  power        4 of 4 items passed, 146 s
   PASS  ir           2 of 2 items passed, 360 s
   figures: ir_drop_pct=1.156 ir_drop_mv=8.094

The worst drop is at partition 0's own feed point (VSS 1.156%, VDD 1.082%), where sign-off takes
each partition's whole current into one point. The worst in the strip is 1.080% on VDD at
(274.8, 132.6) um and 0.833% on VSS. At 1.25 times the workload's power that is 1.45%, against the
top's share of 2%. Release 1.0 read 1.131% at 486.8 mW. The figures support neither moving the
north edge to a bump row nor widening the M8 and M9 meshes, so the grid is unchanged, and the
floorplan holds the north edge within 27.8 um of the last bump row (``TOP_BUMP_OVERHANG``), the
farthest overhang that an IR run covers.

On the routed top at 56 rows, with the ``stamps`` run as workload in a scratch copy of the
configuration: 1.147% at 489.3 mW
(1.43% at 1.25 times that), again at partition 0's feed point. The worst in the strip is 0.894%
on VDD and 0.837% on VSS.

Placement, route and sign-off
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow or markers
   * - placed (ideal clocks)
     - +30.7
     - 0
     - +0.9
     - 376 congested edges in the trial
   * - clock tree
     - +3.5
     - 0
     - +10.0
     -
   * - global route, before repair
     - -49.1
     - -1,449
     - -18.0
     - no overflow
   * - global route
     - +0.1
     - 0
     - +2.7
     - no overflow
   * - routed, extracted (before ECO)
     - +15.9
     - 0
     - +7.8
     - 0 markers
   * - final
     - +15.5
     - 0
     - +20.1
     - 0 markers
   * - sign-off timing
     - +13.1 (SS)
     - 0
     - +17.0 (FF)
     -

Sign-off on the routed top (``--only timing``, then ``placement,macros,grid,routing,antenna,goals``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=0.6776 setup_slack_ns=0.013079 hold_slack_ns=0.017034
   PASS  routing      5 of 5 items passed
   FAIL  goals        1 of 3 items passed
           fail die_area_um2: 1.1637e+05 (at most 1.133e+05)

The tightest setup paths at SS are the drop count from slice 4 into ``EV_DROPS`` (+13.1 ps) and
``ev_ready`` into the FIFO's fill (+19.2 ps). Port skew is 15.1 ps and clock skew 23.1 ps.
The top's cells take 4,260 um2 after routing.

Not run or not met
------------------

- The die area goal (113,300 um2) is missed by 3,071 um2.
- Slices 3 and 4 sit beside the centre, partly over partitions 2 and 5, because the centre
  takes 161 um of the strip.
- The IR trial used the release 1.0 netlist and a rough route, and the final IR figure comes
  from the ``stamps`` run, since the workload run fails on the new RTL (signoff/pending).
- DRC, LVS, equivalence, the gate-level benches and flat timing were not run on this build.
