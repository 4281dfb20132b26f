Top route 1
===========

The placed top of :doc:`top_place_2` (RTL of commit 7148e6e, with the saved partition views of
:doc:`partition_route_2`) was taken through the clock tree, global and detailed routing and the GDS
merge with ``make top-final TOP_VIEWS=build/dogwood_dfe/partition_views THREADS=8`` on the flow of
commit 2c156f2. Placement was not run again. Sign-off ran as three partial runs, because a whole
run did not fit in the time left: ``--only slack,electrical,clocks``, ``--only ir,power`` and
``--only routing,drc,lvs``, each with its own output folder.

Every mode meets setup at both corners, with +24.2 ps on the feedback filter's decision loop at the
slow corner. Hold misses by 1.3 ps at the fast corner on two inputs of the error block. Routing
finishes without a violation.

Clock tree
----------

The tree builder takes the partition clock pins as macro sinks with the insertion delay of their
Liberty views, and the top's own registers as the rest of ``core_clk``. It reached the partitions of
columns 2 and 3 about 100 ps after those of columns 0 and 1, because their branch also feeds the
east region. After the tree, buffers are put before the four early pins, each chosen by trial from
BUFx2 to BUFx10 in LVT and SLVT as the one that leaves the smallest gap at either corner. A buffer
adds about twice as much delay at the slow corner as at the fast one, and the late branch only 1.4
times as much, so the gaps cannot close at both corners together. The spread of 19 ps at the fast
corner is more than the 8 ps of hold uncertainty. The H-tree of the plan was not built.

From ``4_cts_partition_latency.txt`` (rising edge, latest at the slow corner and earliest at the
fast one):

.. list-table:: Partition pin latency (ps)
   :header-rows: 1

   * - Instance
     - Slow, tree alone
     - Fast, tree alone
     - Slow, balanced
     - Fast, balanced
   * - ``u_partition_0``
     - 323.3
     - 163.3
     - 439.7
     - 222.1
   * - ``u_partition_1``
     - 332.5
     - 170.9
     - 435.6
     - 224.4
   * - ``u_partition_2``
     - 430.6
     - 240.6
     - 430.6
     - 240.6
   * - ``u_partition_3``
     - 429.9
     - 238.8
     - 429.9
     - 238.8
   * - ``u_partition_4``
     - 323.4
     - 163.4
     - 439.8
     - 222.2
   * - ``u_partition_5``
     - 332.6
     - 170.9
     - 443.4
     - 228.1
   * - ``u_partition_6``
     - 430.6
     - 240.7
     - 430.6
     - 240.7
   * - ``u_partition_7``
     - 430.0
     - 238.9
     - 430.0
     - 238.9
   * - Spread
     - 107.3
     - 77.4
     - 13.5
     - 18.6

The tree builder reports ``core_clk`` latency from 307.9 to 562.3 ps at its sinks, the partitions'
insertion delay included, and ``cfg_clk`` from 342.3 to 344.0 ps. Registers behind the clock gates
arrive up to 590 ps (``u_dfe.u_output.symbols_valid``). ``cfg_clk`` was not balanced against
``core_clk`` by any step of its own, and the crossing is left to the timer and the repair. The
constraints were read again with the tree built, and repair at both corners with a 12 ps hold margin
inserted 2,175 hold buffers.

Routing
-------

The stock global route step repairs the design on its routed wires. There ``repair_design`` put
10,889 buffers on 10,624 nets into and over the partitions, and the incremental route then left
2,753 congested gcells at the west edge of the east region, where 1,659 nets meet 1,443 tracks. The
flow now skips that repair (``SKIP_INCREMENTAL_REPAIR = 1``), so the repair after the tree is the
last one. The global route then ends with 30 gcell edges over the adjusted capacity, each with free
tracks left, and detailed routing reaches 0 violations.

Signals route on M2 to M7, and M8 and M9 hold only the grid. The grid is as the Dogwood-DFE
implementation plan (section Power grid and IR drop) gives it, with two differences. The die is
225.72 um high, so the 50 um bump array centered on it has 5 rows (y = 12.86 to 212.86 um) and 9
columns (x = 10 to 410 um), which gives 25 VDD and 20 VSS bumps. The M9 straps (4 um) stand 2 um
west of their column centers, still inside each 16 um pad. M6 to M7 vias use a cut pitch of 0.34 by
0.08 um and M8 to M9 vias 0.114 um. Sign-off feeds each bump at five points on its M9 strap under the
pad.

Results
-------

Sign-off figures, ``build/signoff/dogwood_dfe_timing`` (worst slack in ps, parasitics extracted):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
     - Hold TNS, fast
   * - ``func``
     - +24.2
     - +237.4
     - +15.9
     - -1.3
     - -1.7
   * - ``capture``
     - +24.2
     - +237.4
     - +15.9
     - -1.3
     - -1.7
   * - ``shift``
     - +4,616
     - +4,762
     - +15.9
     - -1.3
     - -1.7

The two hold misses run from ``freq_error_data[317]`` (-1.3 ps) and ``freq_error_data[183]`` (-0.4 ps) to the error block input
registers, which receive the port through a buffer with the minimum input delay of 0. The
electrical check passed its 19 items and the clocks check its 24.

The IR run (``build/signoff/dogwood_dfe_power``, fed at every bump) read 142.6 mW on the workload and
failed on both rails. DRC passed its 3 items, LVS its 7 and the routing check its 6 (``build/signoff/dogwood_dfe_layout``).

.. list-table:: Static drop, share of 0.70 V
   :header-rows: 1

   * - Rail
     - Worst, partitions
     - Worst, standard cells
     - Share
   * - VDD
     - 2.37% (16.6 mV), ``u_partition_0`` and ``u_partition_4``
     - 1.36% (9.5 mV)
     - 1.40%
   * - VSS
     - 2.55% (17.8 mV), ``u_partition_2`` and ``u_partition_6``
     - 1.51% (10.6 mV)
     - 1.40%

From the flow's final report (``6_report``), with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (taps included), area
     - 40,819, 4,177 um2
   * - Taps
     - 9,828
   * - Clock buffers
     - 172
   * - Repair buffers
     - 11,042
   * - Flip-flops
     - 2,587
   * - Utilization (partitions included)
     - 55.5%

Misses
------

Hold. The last hold repair runs after the tree on estimated wires, with a 12 ps margin, and none
runs once the wires are routed. Two port inputs of the error block lost that margin in routing and
extraction. A hold repair on the routed database, or a larger margin at the tree, should cover them.

IR drop. Each partition's current is seen at one node near its center, and the drop there follows
the distance to the nearest M9 strap of the rail. Partitions 0 and 4 stand 44 um from the VDD straps
at x = 8 and 108 um, and partitions 2 and 6 as far from the VSS straps at x = 158 and 258 um. The
cells of the top, which stand near the straps, stay within 1.51%. Whether the check spreads a
partition's current over its M6 pins was not examined. A denser M8 mesh or wider M9 straps are the
next things to try, and the share between the levels may need to be revisited.

Clock tree. The partition pins are 19 ps apart at the fast corner, over the 8 ps that this pass
allowed, and the H-tree of the plan remains to be built.

Not run
-------

The whole sign-off run, and with it the checks of function, logic, placement, grid (other than as
the IR run reads it), antenna, levels and record. The picture of the routed top was not drawn.
