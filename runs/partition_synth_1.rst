Partition synthesis 1: size against the gradient multipliers
=============================================================

The partition RTL of commit 1f1bd54 was synthesized at full size with the flow of commit 7d625f4
(``make partition-synth``), once with the package as committed (``GRADIENT_MULTIPLIERS`` = 1) and
once from a run-time copy of the package under ``build/`` with the constant at 2. Synthesis maps to
LVT at the slow corner against ``constraints/butterfly_partition.sdc``.

.. list-table::
   :header-rows: 1

   * - ``GRADIENT_MULTIPLIERS``
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated setup slack (ps)
   * - 1
     - 10,001
     - 1,346
     - 2,823.0
     - +5
   * - 2
     - 11,752
     - 1,539
     - 3,066.0
     - +13

Both counts lie far under the 28,000 cells of the plan, and 2 is the nearer. The second multiplier
adds 1,751 cells and 193 registers. The six register files take 1,451 um2 of the area.

The latest path of both builds runs through the butterfly's product registers
(``u_butterfly.taps_tap_q`` or ``bins_tap_q`` to ``u_butterfly.sum_product_q``), as the plan's
stage table expects. The timing report of synthesis counts high-fanout nets unbuffered and shows
-1,859 ps on the BIST write-data select (``u_bist.running_q`` to the tap macros' ``wdata_in``).
That figure is not a miss: synthesis leaves those buffers to placement, which met the path (see
:doc:`partition_place_1`).
