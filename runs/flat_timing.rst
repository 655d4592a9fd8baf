Flat timing across the hierarchy
================================

``make flat-timing`` times the whole chip flat: the top's netlist is linked with the routed
partition's netlist in each of the eight places ``u_channel_0`` to ``u_channel_7``, the top's
parasitics are read, and the partition's SPEF is read once for every copy with
``read_spef -path u_channel_N``. Every clock is propagated through both levels. Each mode
(``func`` and ``shift``, from the top's mode constraints) is timed at SS and at FF in a
session of its own, with the limits of those constraints: 5% OCV, 20 ps setup and 8 ps hold
uncertainty, ``clk`` at 677.6 ps, ``reg_clk`` at 4 ns and both at 10 ns in ``shift``. A
session fails on negative setup or hold slack, on a driven net without parasitics, and on any
input that it cannot read. A further line fails when the partition's sign-off run read another
routed layout than the one the flow holds now. The four sessions take 30 s in all at four
threads.

The scripts are those of commit ``2b714a6``, which also makes the run create its own folder.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - Partition
     - ``layout/final.v`` of its whole sign-off run (record ``prx_channel-08``)
     - ``parasitics/SS.spef`` and ``FF.spef`` of the same run
   * - Top
     - ``layout/final.v`` of its sign-off run on the layout of commit ``bc3c2ab`` (record
       ``prx_top_signoff_1``), routed, with the post-route repair
     - ``parasitics/SS.spef`` and ``FF.spef`` of the same run

The partition's sign-off run read the routed DEF that the flow holds now, which the script checks
first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Result
   * - func
     - SS
     - +10.0
     - +24.4
     - pass
   * - func
     - FF
     - +138.5
     - +9.9
     - pass
   * - shift
     - SS
     - +326.6
     - +24.4
     - pass
   * - shift
     - FF
     - +446.7
     - +9.9
     - pass

.. code-block:: text

   PASS partition: the sign-off run read build/prx_channel/6_final.def as it is now
   PASS func SS: setup WNS 10.0 TNS 0.0, hold WNS 24.4 TNS 0.0 ps
   PASS func FF: setup WNS 138.5 TNS 0.0, hold WNS 9.9 TNS 0.0 ps
   PASS shift SS: setup WNS 326.6 TNS 0.0, hold WNS 24.4 TNS 0.0 ps
   PASS shift FF: setup WNS 446.7 TNS 0.0, hold WNS 9.9 TNS 0.0 ps
   5 passed, 0 failed

Flat setup at SS (+10.0 ps) lies within 1 ps of the top's own sign-off figure (+10.6 ps), and
flat hold at FF (+9.9 ps) equals the partition's own, so no path across the boundary is worse
than the two levels read apart. The earlier runs of this record failed because the top had no
clock tree yet.

Failing input
-------------

``make flat-timing-test`` cuts the clock to 600 ps, which must fail with the setup WNS exactly
77.6 ps lower, and takes away the partition's SPEF, which must fail. On the same inputs::

   FAIL func SS: setup WNS -67.6 TNS -157560.7, hold WNS 24.4 TNS 0.0 ps (setup WNS -67.6 ps)
   FAIL func SS: no result, see build/flat/test/no_spef/func_SS.log
   setup WNS 10.0 ps at 677.6 ps, -67.6 ps at 600 ps: 77.6 ps lower
   PASS test: both bad inputs fail

Not covered
-----------

Only SS and FF are timed flat, as the limits ask. The SRAMs have typical views only, so paths
through them are estimates at both corners.
