prx_channel ECO 1: the line polarity bit on release 1.1's routed partition
===========================================================================

The ECO stage of release 1.2 ran from ``make eco-diff`` to ``make eco-paths`` on the build of
commit ``70583c5``, whose release 1.1 stages reproduce release 1.1's final netlists bit for bit
(``make release-1.1-netlists``). The figures below are that build's. The sign-off figures come
from ``signoff run signoff/prx_channel_eco.toml`` on the same layout (its ``equiv`` check again
after the synthesized copy was renewed, see below).

Change points and patch
-----------------------

The comparison of release 1.1's synthesized netlist with the patched copy's, at 65,536 random
patterns, found 55 change points: the new flop, the 18 checker error bits of the first Gray
bits, the 31 state bits and ``zero_q`` (the all-zero rule now reads the checker's bits), the
lock flags ``clean_q`` and ``unlock_q``, the lock clock gate's enable and ``cfg_rdata[6]``. Cutting
each cone at nets equivalent to nets of the routed database alone needs 144 new cells, because
the inverted first bit changes every net behind the checker's input. Moving loads onto an XOR
with the new flop (33 loads) or onto a new net (19 loads), where that mends a point and breaks
none, brings it down.

.. code-block:: text

   change points: 55, of them 1 new registers
   cones alone: 144 logic cells
   rewiring: 43559 trials in 3 rounds, 33 loads take an XOR with a new register, 19 take a new cell
   Cells added: 57        Cells removed, left with no load: 17
   Check of the patched routed netlist, seed 2: 0 of 5248 points differ, 0 unpaired

Layout
------

.. code-block:: text

   cells_added 59   (57 of the patch, a BUFx2 and a BUFx6f of repair)
   cells_removed 17   cells_moved 0   cells_resized 0
   nets_rerouted 175 (116 nets of the start with other wires, 59 new nets)     [flow's count]
   frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes  [sign-off]
   figures: cells_added=59 cells_removed=17 cells_resized=0 cells_moved=0 nets_rerouted=192
   route_drc_markers 0, antenna violations 0
   picture: 59 new cells in 52.9 x 52.7 um

The ECO's size goals in ``signoff/prx_channel_eco.toml`` (at most 77 cells added, 17 removed,
none moved, 260 nets rerouted) are the patch's difference report plus the allowance stated
there. They were written after the first development runs of the ECO stage, whose layout
figures (59, 17, 0 and 175 by the flow's count) were known by then, so they are not a blind
prediction.

The new flop ``u_cfg.line_invert`` is an ``SDFHx1`` on ``clknet_leaf_54_clk`` and joins chain 2
between ``u_dsp.u_mm.mprev[1]`` and ``u_dsp.u_lms.target_x3[7]``, which is now 1,231 flops long.
The sign-off command counts 192 rerouted nets against the flow's 175, and both are under the
goal of 260. The new cells sit in the south half of the core beside the checker and the
registers, and the abstract equals release 1.1's but for its header line.

.. image:: prx_channel_eco_area.png

Timing
------

Both columns are the flow's extraction of the final database, with the same script
(``make eco-paths``). The new endpoints are not among the worst. The sign-off command's run on
the ECO's layout gave setup +12.0 ps at SS and hold +10.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Setup at SS, worst endpoint
     - +10.4 ps (``u_mm.s7_error_sign[9]``)
     - +10.7 ps (``u_hist_even`` ``ce_in``)
   * - Hold at FF, worst endpoint
     - +10.0 ps (``u_mm.s7_mm[179]/SI``)
     - +10.2 ps (same)

Hold repair runs with a target of 9 ps rather than the flow's 10. At 10 ps it added 632 to 635
buffers across release 1.1's own endpoints, whose FF hold of +10.0 ps sits just under that
margin, which the ECO's goals do not allow.

What went wrong on the way
--------------------------

- At 16,384 patterns one patch built a wrong read-back decode of ``CTRL`` for rare addresses,
  passed its own simulation check and failed the equivalence check on ``cfg_rdata[6]``. The
  patch is now built at 65,536 patterns and checked on two fresh seeds, and the equivalence of
  the ECO's netlist with the patched RTL stays the proof (``make eco-equiv``: equivalent, 14 s).
- The first patch moved the inputs of buffers on scan paths, which broke the chain trace. The
  patch now leaves every buffer and inverter of a scan path alone.
- The sign-off ``equiv`` check first failed on 32 registers (the checker's state bits and
  ``zero_q``) because ``build/eco/prx_channel/synth/prx_channel.v`` was a copy of an earlier
  synthesis of the patch, made before the all-zero rule was changed. After ``make eco-synth``
  renewed it, the check passed 6 of 6.
- The mutant check of that run left one new survivor, ``received[28]`` stuck at 0 in the
  all-zero reduction, which no run reaches. A run for it is listed in *Release 1.2*.
