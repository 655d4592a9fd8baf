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
The figures below come from the release run of commit ``8ac344b`` (``make signoff`` on a clean
checkout, record ``prx_signoff_2``).

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - Partition
     - ``layout/final.v`` of its whole sign-off run in the release run
     - ``parasitics/SS.spef`` and ``FF.spef`` of the same run
   * - Top
     - ``layout/final.v`` of its whole sign-off run in the release run
     - ``parasitics/SS.spef`` and ``FF.spef`` of the same run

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
     - +23.3
     - +27.8
     - pass
   * - func
     - FF
     - +154.6
     - +9.7
     - pass
   * - shift
     - SS
     - +261.6
     - +27.8
     - pass
   * - shift
     - FF
     - +418.3
     - +9.7
     - pass

.. code-block:: text

   PASS partition: the sign-off run read build/prx_channel/6_final.def as it is now
   PASS func SS: setup WNS 23.3 TNS 0.0, hold WNS 27.8 TNS 0.0 ps
   PASS func FF: setup WNS 154.6 TNS 0.0, hold WNS 9.7 TNS 0.0 ps
   PASS shift SS: setup WNS 261.6 TNS 0.0, hold WNS 27.8 TNS 0.0 ps
   PASS shift FF: setup WNS 418.3 TNS 0.0, hold WNS 9.7 TNS 0.0 ps
   5 passed, 0 failed

Flat setup at SS (+23.3 ps) lies within 2 ps of the two levels' own sign-off figures (+23.8 ps
for the partition, +25.0 ps for the top), and flat hold at FF (+9.7 ps) is 0.7 ps under the
partition's own (+10.4 ps), inside the 4 to 6 ps that flat timing was expected to lose against
the block alone.
