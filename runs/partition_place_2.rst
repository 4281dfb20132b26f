Partition placement 2: two gradient multipliers
===============================================

The partition RTL of commit ae2892c, with ``GRADIENT_MULTIPLIERS`` = 2, was synthesized and placed
with the flow of commit 604f0ec (``make partition partition-views``). It reached detailed placement
with 91.8 ps of setup slack at the slow corner, ideal clocks, 5% derates and the uncertainties of
the constraints.

.. image:: partition_place_2.png

Synthesis gave 11,740 cells, 1,551 of them registers, and 3,066.6 um2 with the register files
(the synthesis summary gives the clock met with 4 ps to spare by its estimate). The die grew to 63.450 by
95.040 um (1:1.498), and the core of 94.5 um now holds the three stacked register files of each
column with 1.7 um gaps between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1 (one multiplier)
     - Placement 2 (two multipliers)
   * - Die (um)
     - 60.912 x 91.260
     - 63.450 x 95.040
   * - Cells after placement
     - 10,766
     - 12,882
   * - Utilization
     - 55.0%
     - 55.3%
   * - Setup WNS (ps)
     - +14.7
     - +91.8
   * - Hold WNS (ps, fast corner)
     - -10.8
     - -10.8
   * - SLVT cells
     - 5.6%
     - 1.8%
   * - Congested global-route tiles
     - 6
     - 6
   * - Chains
     - 336, 337, 336, 337
     - 387, 388, 388, 388

Port buffers are now ``BUFx2_ASAP7_75t_L`` (they were SLVT in placement 1), and the clock pin is
fixed before the pin placer runs.

The worst setup paths run from ``u_butterfly.bins_tap_q[*]`` to
``u_butterfly.reduced_product_q[*]``, the partial-product stage of the plan's stage table, and from
``u_update_gradient.reduced_product_q[*]`` to ``u_update_gradient.data_write_q[*]``. The paths from
``partition_id`` that led placement 1 no longer appear among them. The hold misses, up to 10.8 ps,
are on ``wdata_in`` of the error memory and are left to the repair after the clock tree.

The floorplan and scan check (``scripts/check_floorplan.py``) passed all nine of its checks on the
placed DEF. The views for the top (LEF and Liberty at slow, fast and typical, one session each)
were written from this placement, so their clock latency is that of ideal clocks. Not run: clock
tree, routing, sign-off timing with parasitics, power and IR.
