Top scan chain check
====================

The placement stage traces each of the top's four chains from ``scan_in`` to ``scan_out``
(through any buffers and inverters that repair put in), and fails on a fork, a break, a flop
that lies on no chain, or a chain that ends on a synchronizer's first stage. On the placed top
all four chains pass.

.. code-block:: text

   chain 32: 91 flops, scan_in[32] to scan_out[32], last flop u_reg_port.held_wdata\[11\]$_DFFE_PP_
   chain 33: 1638 flops, scan_in[33] to scan_out[33], last flop u_combiner.g_buffer\[3\].g_entry\[1\].word\[59\]$_DFF_P_
   chain 34: 1638 flops, scan_in[34] to scan_out[34], last flop u_combiner.g_buffer\[6\].g_entry\[1\].word\[47\]$_DFF_P_
   chain 35: 1638 flops, scan_in[35] to scan_out[35], last flop u_combiner.g_word\[21\].word\[43\]$_DFF_P_

It was fed two bad databases in a scratch session, and it failed on both.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The SI pin of the second flop of chain 34 disconnected
     - ``chain 34 ends at '' instead of scan_out[34]``, and 1,608 flops on no chain
   * - The reg_clk chain built to end on ``u_reg_reset_sync.stage1``
     - ``chain 32 ends on the synchronizer first stage u_reg_reset_sync.stage1$_DFF_P_``

The first stages are found by structure: a register whose D comes from a port or from a
register of the other clock, through buffers and inverters at most. On the top they are the
seven ``stage1`` registers of the reset, request, acknowledge and BIST start synchronizers.

Not checked: that the chains shift, which needs a simulation of the netlist.
