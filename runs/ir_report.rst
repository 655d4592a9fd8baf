IR drop at 1.25 times peak power
================================

The sign-off runs measure the static drop on each supply net at the power of the testbench's
workload run, which is the peak workload. ``make ir-report`` reads each level's sign-off report
and scales the drop by 1.25, because static drop follows the current. The specification's
limits at 1.25 times peak power are 1% for the partition, 2% for the top and 3% for the two
together on each rail. The report prints each level's power and drop at the workload's power,
the drop at 1.25 times that power, and the sum of both levels. When a level gives only its
worst net, that figure counts against every rail. A missing report, IR figure or power figure
fails, as does any figure over its limit.

The script is that of commit ``24db2e7``.

Results
-------

The figures come from the release run of commit ``8ac344b`` (``make signoff`` on a clean
checkout, record ``prx_signoff_2``): the two levels' whole sign-off runs there. Each report
gives one drop, that of its worse supply net, so it counts against both rails.

.. code-block:: text

   level      run          rail    power mW  drop %  x1.25 %  limit %
   partition  prx_channel  worst      56.28   0.460    0.575      1.0
   top        prx_top      worst     486.76   1.131    1.413      2.0
   sum                     worst              1.590    1.988      3.0
   PASS partition worst: 0.575% at 1.25 times peak power (at most 1.0%)
   PASS top worst: 1.413% at 1.25 times peak power (at most 2.0%)
   PASS sum worst: 1.988% at 1.25 times peak power (at most 3.0%)
   3 passed, 0 failed

The partition's worst drop fell from 0.60% to 0.46% with the cells spread over the whole core
(record ``prx_channel-09``). The top counts each partition at 60 mW, above the 56.3 mW of the
partition's own run, and takes each partition's current into one point of its pins, so its
figure leans high.

Failing input
-------------

``make ir-report-test`` writes figures into copies of the partition's report and runs three
cases. The base case gives the partition 0.6% (60 mW) and the top 1.2% (520 mW), and passes at
0.75%, 1.5% and 2.25%. The same with the partition's IR figures removed fails on the missing
figure. With the partition's drop doubled to 1.2% it fails at 1.5% against 1%, while the sum
lands exactly on 3.0% and passes. These figures are test values, not measurements.

Not covered
-----------

- A report that gives one drop for the run (``ir_drop_pct``) and none for each net is read as
  the worst net, so VDD and VSS are then not told apart.
- The scaling assumes the drop is linear in current, which holds for a static analysis of a
  resistive grid. Dynamic drop is not measured.
