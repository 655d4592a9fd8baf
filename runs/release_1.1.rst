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

Later commits add the strip bench's ``test_mode_resets`` run, the listed misses, the README
and documents. They change no RTL, constraint or layout script, and no whole release run was
made after them; CI ran on them.
