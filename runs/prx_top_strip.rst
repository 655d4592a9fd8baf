Top strip height
================

The strip along the top's north edge holds the top's own cells and every bus between the
partitions and the centre of the strip. Its height is computed by the floorplan stage as the
larger of two figures: the cells' area at ``TOP_STRIP_UTILIZATION`` of the strip, and the nets
of the four western partitions, which all run along the strip beside the centre, on the M4
and M6 tracks at ``TOP_ROUTING_SHARE`` of their capacity.

These runs were made before the partition was placed, with a stand-in LEF of the partition's
outline at the time (95.04 um by 124.2 um, pins on the north and south edges) and the top's
first synthesized netlist (10,388 cells, 1,995 um2). The partition had no timing model, so
the slack below covers the top's own registers only.

.. code-block:: text

   floorplan: 474 nets from the western partitions, height for wires 26.00 um
   floorplan: top cells 1994.8 um2, scan growth 358.6 um2, height for cells 7.33 um

The wires set the height. The top was placed at two routing shares, and a trial global route
was run on each placed database.

.. list-table::
   :header-rows: 1

   * - Routing share
     - Strip
     - Die
     - Global route overflow
     - Tightest spot
   * - 0.5
     - 26.19 um (97 rows)
     - 820.8 um by 153.6 um
     - 44
     - 100% at (414, 130) um
   * - 0.8
     - 16.47 um (61 rows)
     - 820.8 um by 143.9 um
     - 7,154
     - 138% at (414, 127) um

At 16.5 um the buses overflow M2, M4 and M6 beside the centre, where the combiner and the
register bridge sit and the partitions' buses arrive from both sides. The share stays at 0.5.
The cells then fill only 11% of the strip, and the strip's height is set by its wires.

With the partition's own placed views (103.2 um by 133.9 um), the same setting gives a strip
of 26.19 um and a die of 889.5 um by 163.4 um, and the trial global route of the placed top
leaves 8 congested edges, all with free tracks in their neighbourhood.

Not checked: detailed routing, which is outside this stage.
