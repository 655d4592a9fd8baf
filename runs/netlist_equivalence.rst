Netlist equivalence of the placed netlists
==========================================

``make channel-equiv`` and ``make top-equiv`` prove the last netlist of each level's flow equal
to the RTL. Today that is the placed netlist of each level (``CH_FINAL_NETLIST`` and
``TOP_FINAL_NETLIST`` in ``flow/verify.mk``), which moves to the routed one when the flow
goes that far. The reference is written from the RTL by synthesis, with the scan outputs taken
off, and a copy of the netlist loses them too. ``scan_en`` is held at 0, so the proof covers the
functional mode. At the top the eight partitions are black boxes on both sides and are compared
at their pins, so the top's own logic and its wiring to the partitions are proved.

Both netlists were built from the RTL of commit ``7559780`` (the RTL is the same at the commit
of this record), and the checks ran from commit ``57b4ea4``.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - sha256
     - Result
     - Time
   * - ``prx_channel``
     - ``3_place.v``
     - ``0a8247af2334``
     - equivalent, 3 SRAM boxes, 1,731 tap cells dropped
     - 12 s
   * - ``prx_top``
     - ``3_place.v``
     - ``be0dad909f09``
     - equivalent, 8 partition boxes, 1,882 tap cells dropped
     - 4 s
   * - ``prx_channel``
     - ``6_final.v`` (routed, run 05)
     - ``4446a5072ad9``
     - equivalent, 113,938 tap, fill and decap cells dropped
     - 12 s

.. code-block:: text

   prx_channel build/prx_channel/3_place.v: PASS, equivalent (exit 0), netlist sha256 0a8247af2334, 1731 physical cells dropped (13 s)
   prx_top build/prx_top/3_place.v: PASS, equivalent (exit 0), netlist sha256 be0dad909f09, 1882 physical cells dropped (5 s)

The check fails when the checker has no answer (exit 2), is refused or cannot run, when the
netlist or an RTL file is missing, and when the instances that the checker dropped from the
netlist are not exactly its physical cells. ``make equiv-test`` turns the partition's output
buffer of ``ev_valid`` into an inverter in the copy, and the checker then finds the netlist not
equivalent (exit 1) in 46 s, which the test requires.

Registers are free in the proof, not paired one to one. The checker shows each power-up state of
the netlist to act as some power-up state of the RTL. A one-to-one pairing was tried once on the
partition and gave no answer, because 322 registers of the reference have no partner (memories
and merged registers). The tools' verdict lines are in the tools' log excerpts.

Release 1.1's top
-----------------

In the release run of ``0ee5403`` (record *prx_signoff_3*) ``make top-equiv`` ended with no
answer (exit 2, 377 s), and the step was listed. Two changes to the check's set-up, in commits
``cbf113c`` (the script) and ``37ce872`` (the top's target), give it an answer:

- The top's synthesis stages go to the checker as hints, as the partition's always did. They
  name the partition, a black box at the top, which the stages do not define, so the checker
  left every stage out; each stage's copy now ends with the reference's box declarations. With
  the stages read and nothing else changed, the check still ended with no answer (386 s).
- An X that the RTL leaves may take any value that serves (``--x-dont-care``), as synthesis may
  give it, instead of every value. The FIFO's head word, ``fifo_word[read_ptr]``, is X at pointer
  values 24 to 31, which never occur in a 24-word FIFO; a one-to-one pairing tried by hand named
  the link's ``ev_data`` register, loaded from that word, as resting on an X of the reference.
  The reference holds 12 X constants: that one (a multiplexer that gives X when the pointer
  passes the array's end) and 11 default inputs of parallel multiplexers, taken when none of
  their selects is on.

The claim is therefore weaker than the partition's in one point: where the RTL's value is X, the
netlist may hold any value. The partition's proof keeps every X as every value.

The two trials without an answer and the pairing ran on the placed netlist of the 56-row trial
outline (record *prx_top_strip_1*), whose synthesized netlist is the same file as the final
outline's (sha256 ``0e95097293b0``). The proofs below ran in the CI rehearsal of commit
``56175b1`` (``.ci/run`` on a clean clone with an empty HOME: 24 steps passed, 0 listed misses,
about 18 minutes), whose sources build the 42-row outline of the release run, and by
``make top-equiv`` and ``make channel-equiv`` naming the other netlist in that clone.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - sha256
     - Result
     - Time
   * - ``prx_top``
     - ``3_place.v``
     - ``b14c01caf1db``
     - equivalent, 8 partition boxes, 892 tap cells dropped
     - 3 s
   * - ``prx_top``
     - ``6_final.v`` (routed)
     - ``3504036fa8ab``
     - equivalent, 892 tap cells dropped
     - 3 s
   * - ``prx_channel``
     - ``6_final.v`` (routed, the released partition)
     - ``30d3e67ac72c``
     - equivalent, 1,752 physical cells dropped
     - 13 s
   * - ``prx_top`` with ``ev_valid`` inverted (``make equiv-test``)
     - ``6_final.v``
     - ``3504036fa8ab``
     - not equivalent, as the test requires
     - 17 s

.. code-block:: text

   prx_top build/prx_top/3_place.v: PASS, equivalent (exit 0), netlist sha256 b14c01caf1db, 892 physical cells dropped (3 s)
   prx_top build/prx_top/6_final.v: PASS, equivalent (exit 0), netlist sha256 3504036fa8ab, 892 physical cells dropped (3 s)
   prx_channel build/prx_channel/6_final.v: PASS, equivalent (exit 0), netlist sha256 30d3e67ac72c, 1752 physical cells dropped (13 s)
   prx_top build/prx_top/6_final.v: PASS, not equivalent (exit 1), netlist sha256 3504036fa8ab, expected not equivalent after inverting ev_valid (17 s)

In CI and in ``make signoff`` the targets check the routed netlists (``6_final.v``).

Not covered: the scan paths and ``scan_out`` (left to the scan shift simulation), glitches and
crossings at the top, where two clocks make the checker's control rule a best-effort guard
that is turned off, the partitions' insides at the top (covered by the partition's own proof),
and timing.
