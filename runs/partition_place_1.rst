Partition placement 1
=====================

The first placement of the partition RTL of commit 1f1bd54 (``GRADIENT_MULTIPLIERS`` = 1), with
the flow of commit 7d625f4, reached detailed placement with 14.7 ps of setup slack at the slow
corner, ideal clocks, 5% derates and the uncertainties of the constraints.

.. image:: partition_place_1.png

Outline and register files
--------------------------

The synthesized area of 2,852 um2 (cells and macros) gave a die of 60.912 by 91.260 um (1:1.498),
with the core one row inside it. Tap set A stands mirrored on the west edge and tap set B on the
east edge, with their pins facing the datapath, and the history and error memories stand on top
of them. Stacked, the three macros of a column need 89.6 um, so the gaps between them shrank from
2.16 um to the 0.49 um that the 90.72 um core leaves. Each pin edge has a soft keep-out for the
hold buffers, 3.73 um beside a 64x64 and 3.13 um beside the 128x64.

Two earlier attempts on the same netlist failed and were changed:

* The floorplan stage's timing repair ran before any ``set_dont_use``, and 49% of the cells came
  out RVT, with ``INVxp33`` among them. The outline hook now sets the flow's don't-use list first.
* With 2.16 um gaps the column did not fit, and history and error were placed back to back at the
  middle of the north edge. That split the north pins into two groups and is kept only as the
  fallback of the placement script for a core shorter than the stacked column.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Congested tiles
     - SLVT cells
     - RVT cells
   * - repair without don't-use, history and error at the north edge
     - +5.2
     - -1.7
     - 1
     - 6.1%
     - 49.3%
   * - don't-use set, history and error at the north edge
     - +19.0
     - -9.8
     - 6
     - 7.3%
     - 0.1%
   * - don't-use set, stacked columns (this run)
     - +14.7
     - -10.8
     - 6
     - 5.6%
     - 0.1%

The eight RVT cells are the instantiated clock gates.

Results
-------

From ``3_place_summary.txt``::

    setup_wns_ps 14.7
    setup_tns_ps 0.0
    hold_wns_ps -10.8
    hold_tns_ps -122.8
    cells 10766
    cell_area_um2 1559.4
    macro_area_um2 1451.3
    utilization_pct 55.0
    cells_SL 600 (5.6%)
    congested_gcells 6

All 1,346 flops were swapped for SDFH scan flops and stitched into four chains of 336, 337, 336
and 337 flops. ``scan_en`` reaches its 1,346 scan-enable pins through 68 buffers in five levels.
The trial global route ended with one track of overflow.

The worst setup paths start at ``partition_id[0]`` and ``partition_id[1]`` and end at
``u_registers.u_cancel_count.count[*]`` and ``u_registers.u_update_count.count[*]``: the strapped
identity goes unregistered through about twenty cells of the register bus decode into the
counters, behind the 60% input budget. They meet now, but the clock tree will move the budget to
the mean arrival at the registers, and registering ``partition_id`` (or the decode) at the
partition edge would remove them. The hold misses are on ``wdata_in`` of the history memory
(``u_history_memory``), up to 10.8 ps at the fast corner, and are left to the repair after the
clock tree.

``signoff run signoff/butterfly_partition.toml --early`` on the placed DEF passed lock, placement
(taps), constrained, exceptions and sdc (SIGNOFF PARTIAL). Not run: clock tree, routing, sign-off
timing with parasitics, and any check of function, power or IR.
