Release 1.1 candidate: the top's strip of channel slices
=========================================================

Release 1.1 makes the top smaller with the same function: the strip is a row of eight channel
slices joined to a centre block by trunks, and the die is 820.96 um by 137.97 um
(113,268 um2, against 125,459 um2 in release 1.0). The partition is release 1.0's, rebuilt bit
for bit.

It is not released. The release run of commit ``0ee5403`` (record *prx_signoff_3*) gave
SIGNOFF PASS on ``prx_channel`` and SIGNOFF OPEN on ``prx_top``, whose open items all follow
from the locked testbench's ``workload`` run, listed in ``signoff/pending`` with its cause.
``signoff run --release`` was therefore not run on either level: its bar allows no open item.
The project's own checks passed but for the top's equivalence check, which gave no answer and
was listed too; a later change to the check's set-up (commits ``cbf113c`` and ``37ce872``, see *Netlist
equivalence of the placed netlists*) proves the top's netlists of the same sources equal to the
RTL. Release 1.0 (commit ``7074ac5``) stays the signed-off release.

A second release run, of commit ``1cc3b77`` (record *prx_signoff_4*), repeated every figure of
the first, with the lock compared this time: SIGNOFF PASS on ``prx_channel``, SIGNOFF OPEN on
``prx_top`` for the same ``workload`` run, and all 22 of the project's own steps passing, the
top's equivalence proof among them. Record *workload_seeds* runs the locked ``workload`` run on
bench seeds 1 to 8: release 1.0's RTL fails it with 5, release 1.1's with all 8.

Release 1.0 stays buildable: its own test command on a clean clone of ``7074ac5`` passed all 22
steps on 2026-12-24, and rebuilt its final netlists with the checksums that
*Release 1.0* gives.

After that run, the strip bench gained ``adapting_lines`` (commit ``8e6e787``): every channel
adapting on a line with ISI and noise, the odd lines inverted, with events, ``adc_phase`` and
each channel's adapted state compared with the model. In the CI rehearsal of ``8e6e787`` the
top's mutant check, on the configuration without the listed runs, caught 29 of 30 mutants and 18
of 20 in control (26 and 18 by the locked bench alone); the run caught the two partition
survivors of the release runs, channel 6's main-tap update and a Booth sign bit of channel 7.
A third release run, of commit ``4e1b280`` (record *prx_signoff_5*), covered it with the same
verdicts and figures: 29 of 30 top mutants caught, every own step passing, and the top still
open on the locked ``workload`` run alone.

Later, record *workload_cause* (``make workload-study`` at ``eed6721``) traces the ``workload``
run's failure to the partition: on an inverted line its timing loop settles about 0.34 UI from
the symbol centre and counts natural errored symbols, which make codewords trigger early. The
strip bench's ``line_polarity`` run (commit ``2aa2746``) shows it against upright twins and is a
listed miss. A one-line change of the partition's detector tap, tried only in a scratch copy,
passes every bench run but the listed ``reg_reset_short``. The partition does not change in this
release, so release 1.1 stays open on these items until the customer decides on a partition
revision.

A fourth release run, of commit ``37693df`` (record *prx_signoff_6*), follows a change of the
top's RTL: the register crossing's ``clk`` half stays in reset until it sees the ``reg_clk``
half leave its own, so that the strip bench's ``reg_reset_short`` passes and its pending row
is gone. It gave SIGNOFF PASS on ``prx_channel`` (the same partition) and SIGNOFF OPEN on
``prx_top`` on the locked ``workload`` run alone, with all 22 of the project's own steps
passing: top setup +14.5 ps and hold +7.7 ps, flat timing +16.6 and +5.6 ps, IR 0.575%,
1.453% and 2.027%, SLVT 22.79% and 5.28%. A scratch run of the same commit with the proposed
partition change (record *workload_cause*) passed every check of both levels but the top's
``crossings``, where synthesis had merged a reset synchronizer's test bypass into the
register port's reset logic. Release 1.1 stays open until the customer decides on a
partition revision.

A fifth release run, of commit ``395fb4a`` (record *prx_signoff_7*), follows a further change of
the top's RTL (commit ``5ec2a70``): each reset synchronizer's test bypass is one kept kit cell,
so that synthesis cannot merge it into the logic behind it, and the configuration's ``other``
crossing entry is gone. It gave SIGNOFF PASS on ``prx_channel`` and SIGNOFF OPEN on ``prx_top``
on the locked ``workload`` run alone, with ``crossings`` passing and all 22 of the project's own
steps passing: top setup +9.0 ps and hold +18.4 ps, flat timing +15.9 and +10.4 ps, IR 0.575%,
1.453% and 2.027%, SLVT 22.79% and 5.61%. A scratch run of ``5ec2a70`` with the proposed
partition change (record *workload_cause*) passed every check of both levels but the record of
figures, which a scratch run does not write. Release 1.1 stays open until the customer decides
on a partition revision.
