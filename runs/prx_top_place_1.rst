Top placement with the partition's views
========================================

The first placement with the partition's placed abstract and timing models failed setup by
84 ps, on paths from ``scan_en`` into the partitions only.

.. code-block:: text

   Startpoint: scan_en (input port clocked by reg_clk)
   Endpoint: u_channel_0 (rising edge-triggered flip-flop clocked by clk)
                                -84.3   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_channel_0 (rising edge-triggered flip-flop clocked by clk)
                                -26.7   slack (VIOLATED)

``scan_en`` and ``test_mode`` had an input delay on both clocks, because they reach registers
of both. The launch from ``reg_clk`` into the partitions' ``clk`` registers then fell under the
600 ps bound of the clock crossing, which is shorter than the period, and the 68 ps input
delay (10% of the period) came on top of a 270 ps buffer tree from the centre of the north
edge to the outer partitions. Both ports are constant in the func and shift sign-off modes,
and the flow leaves them free only so that clock gates pass the clock and shift paths get
hold repair. They are now timed from ``clk`` alone with no input delay, and their paths into
``reg_clk`` registers fall under the crossing bound.

.. list-table:: Placed, SS, ideal clocks
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Hold (FF)
     - Cell area
   * - both clocks on scan_en, 68 ps
     - -84.3 ps
     - -271.8 ps
     - 5.2 ps
     - 2,581 um2
   * - clk alone, 0 ps
     - 34.5 ps
     - 0
     - 4.3 ps
     - 2,606 um2

The worst path is now in the combiner (``buffer_count`` to ``write_data``). With the
partition's next placed database, whose ``scan_en`` setup is 367 ps at SS, the worst path is
``scan_en`` into ``u_channel_0`` again, at 6.6 ps. That path is eight SLVT buffers over about
440 um of wire, estimated at the platform's average signal layer, so it is the first to watch
when the partition changes.

Not checked here: hold with a clock tree (the clocks are ideal), and the partition models
come from a placed partition without its tree, so they carry no insertion delay.
