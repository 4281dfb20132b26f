IR maps at 1.25 times peak power
================================

The maps give the static drop of each rail at each level at 1.25 times the power of the peak
workload, the figure that the requirement's limit of 19 mV a rail is set at. A static grid is linear
in its currents, so the drop at 1.25 times the power is 1.25 times the drop that the sign-off IR run
measured at its own power. The maps and the figures below were made by ``scripts/ir_maps.py`` from
the voltage files of two sign-off runs::

   make ir-maps IR_MAPS_PARTITION=build/signoff/butterfly_partition_full \
     IR_MAPS_TOP=build/signoff/top5_power

The partition's run is the whole sign-off of :doc:`partition_route_2`. The top's run is the
``--only ir,power`` run of :doc:`top_route_2` (flow of commit 0f63636), fed at every bump. Both read power at the typical
corner, 0.70 V, on the testbench's workload, and both rest on the requirement's power estimates for
the register files, so every figure here is an estimate.

Each map bin is about 2 um square and holds the worst terminal in it. A gray bin holds no terminal.
The analysis gives each partition instance of the top, and each register file of the partition, its
voltage at one node, so these show as one marked bin inside an empty outline. The red mark on the
color bar is the level's share at 1.25 times the power.

.. list-table:: Worst drop, measured power (1x) and 1.25 times
   :header-rows: 1

   * - Level
     - Rail
     - Power (mW)
     - 1x (mV)
     - 1x, share of 0.70 V
     - 1.25x (mV)
     - Share
     - Worst at
   * - partition
     - VDD
     - 16.8
     - 1.54
     - 0.221%
     - 1.93
     - 0.75%
     - ``u_error_memory.g_64x64.u_macro`` (58.99, 74.83)
   * - partition
     - VSS
     - 16.8
     - 1.49
     - 0.213%
     - 1.87
     - 0.75%
     - ``clkbuf_leaf_7_core_clk`` (10.64, 26.19)
   * - top
     - VDD
     - 143
     - 9.18
     - 1.312%
     - 11.48
     - 1.40%
     - ``u_partition_4`` (51.84, 59.85)
   * - top
     - VSS
     - 143
     - 9.50
     - 1.358%
     - 11.88
     - 1.40%
     - ``u_partition_6`` (202.51, 60.24)

The top's own cells drop at most 5.53 mV on VDD and 5.64 mV on VSS (6.91 and 7.06 mV at 1.25
times), at the H-tree's leaf buffers in the middle channel. The worst of the top lies at the partition
nodes of the columns that stand farthest from an M9 strap of the rail. In Top route 1 the top dropped
16.61 and 17.84 mV, with M8 straps 1.6 um wide at 10 um and M7 straps off the partitions' centers.

Every figure is inside its share, and the combined figure is inside the limit::

   PASS partition VDD: 0.221% of 0.70 V at 1x (share 0.75%)
   PASS partition VSS: 0.213% of 0.70 V at 1x (share 0.75%)
   PASS top VDD: 1.312% of 0.70 V at 1x (share 1.40%)
   PASS top VSS: 1.358% of 0.70 V at 1x (share 1.40%)
   PASS combined VDD: 13.41 mV at 1.25x (top 11.48 + partition 1.93), limit 19 mV
   PASS combined VSS: 13.75 mV at 1.25x (top 11.88 + partition 1.87), limit 19 mV

The partition maps stand for the partition layout of :doc:`partition_route_2`.

.. figure:: ir_top_VDD.png

   Top, VDD, at 1.25 times the power of Sign-off 3 (layout of Top route 3).

.. figure:: ir_top_VSS.png

   Top, VSS, at 1.25 times the power of Sign-off 3 (layout of Top route 3).

.. figure:: ir_partition_VDD.png

   Partition, VDD, at 1.25 times the power of Sign-off 3 (its own bench, 20.15 mW).

.. figure:: ir_partition_VSS.png

   Partition, VSS, at 1.25 times the power of Sign-off 3 (its own bench, 20.15 mW).

Checks on the input
-------------------

The script stops with a ``FAIL input`` line and exit code 2 when a file or column is missing, a line
does not parse, a rail has no terminals, the count of instances in a voltage file differs from the
layout's, or the worst drop differs from the one in the run's log. ``make ir-maps-fault`` feeds it
copies of the partition's run with one spoiled voltage file each, and an unspoiled copy that must
pass. Every spoiled copy failed::

   FAIL input: build/ir_maps/fault/cut/ir/VDD.voltage.csv:1001: line does not parse, 3 fields against 6
   FAIL input: build/ir_maps/fault/lost/ir/VDD.voltage.csv: 32240 instances with terminals against 32241 in the layout
   FAIL input: build/ir_maps/fault/text/ir/VDD.voltage.csv:500: line does not parse: FILLER_109_925,VDD,M1,50.2470,29.7000,0.69x
   FAIL input: build/ir_maps/fault/altered/ir/VDD.voltage.csv: worst drop 100.000 mV, but the run's log gives 1.540 mV
   FAIL input: build/ir_maps/fault/column/ir/VDD.voltage.csv: no column 'Voltage' in the header
   FAIL input: build/ir_maps/fault/empty/ir/VDD.voltage.csv: the rail has no terminals

Not covered
-----------

A voltage changed by less than the log's three digits, on a terminal other than the worst, passes
unseen. The run's power is read from the log, which gives it to three digits. The drop inside the
partitions of the top, at the node where the top sees each one, was not combined into one map, and
how the analysis spreads a partition's current over its M6 pins was not examined. Current density
and dynamic drop are not analyzed.

Sign-off 3
----------

``make ir-maps`` ran in the project checks of :doc:`signoff_3` on its two sign-off runs, with the
partition at 20.15 mW on its own bench and the top at 169.7 mW, and the grid of :doc:`top_route_3`
(two M7 pairs over each partition, four 2 um M9 straps under each bump pad):

.. list-table:: Static drop (mV)
   :header-rows: 1

   * - Rail
     - Top at 1x
     - Partition at 1x
     - Combined at 1.25x
     - Limit
   * - VDD
     - 8.53 (1.219%)
     - 1.55 (0.221%)
     - 12.60
     - 19
   * - VSS
     - 9.07 (1.296%)
     - 1.55 (0.222%)
     - 13.29
     - 19

The maps in this record are those of this run; the figures of the earlier sections describe the
maps of Top route 2, which they replace. The top's worst points are the middles of partitions 0 and 6,
where sign-off feeds each partition's current; the top's own cells see at most 5.57 mV at 1x.
