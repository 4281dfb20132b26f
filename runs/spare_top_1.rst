Spare top 1
===========

Release 1.2's compact top was laid out again with spare cell groups as ``dogwood_dfe_spares``
(``make spare-top``), from release 1.1's netlist, release 1.2's outline, fences, pin table and grid,
and the views and GDS of :doc:`spare_partition_1`. Two runs were made. The flow of the second is the
one committed at d7c22b2 and 36ab97c, and every project check on both levels ran on it at 0391e21.

Runs
----

Run A placed 45 groups, one of them in the AXI fence and one in the symbols fence, and its clock
tree stage stopped when detailed placement after the tree repair found the fences 7 sites short.
In release 1.2's final layout the AXI fence holds 89.6% of its 96.1 um2 and the symbols fence 81.7%
of its 66.1 um2, and a fixed run of 91 sites in rows of 347 and 252 sites leaves the repair's
buffers too few places. Run B gives those two fences their groups beside them, in the nearest box of
another region (``SPARE_BESIDE_REGIONS``), at the point nearest to the fence's middle::

    spare cells: group of axi_region beside it in west_region at 9.64 220.32
    spare cells: group of symbols_region beside it in east_region at 362.88 220.59
    spare cells: cfg_clk reset synchronizer at 17.96 219.76
    spare cells: access_region     1 groups, flops on core_clk
    spare cells: east_region      21 groups, flops on core_clk
    spare cells: filter_region    12 groups, flops on core_clk
    spare cells: west_region       2 groups, flops on cfg_clk
    spare cells: west_region       9 groups, flops on core_clk

The synchronizer is placed at the north end of the west region, beside the AXI fence, and not by
``cfg_rst_n`` at the south edge as the review assumed (G5), so the two ``cfg_clk`` groups stand
side by side there. The filter's clock tap stands at the centroid of its three boxes, 341.32 by
113.00 um, 6.6 um west of the middle of the first box where release 1.2 has it.

The stitch now runs after global placement, so the chains follow the placement: 439 flops west of
the partition array and 2,572 east, in chains of 752, 753, 753 and 753. Release 1.2 stitched at the
hook of the first global placement, which the flow skips when every pin is fixed, so its chains are
in netlist order (its stitch report: west flops 2966, east flops 0) and cross the die many times.
Release 1.2 is left as it is, and this is listed open.

Global route
------------

Worst slack in ps at global route, slow corner setup and fast corner hold (``make
spare-top-group-timing GROUP_STAGE=5_1_grt`` and ``make compact-group-timing``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 setup
     - Spares setup
     - Release 1.2 hold
     - Spares hold
   * - all core_clk
     - -31.1
     - -14.2
     - +10.6
     - +6.8
   * - loop
     - -31.1
     - -14.2
     - +16.7
     - +12.8
   * - samples inputs
     - +157.3
     - +148.3
     - +16.7
     - +12.8
   * - time_error outputs
     - +77.2
     - +95.7
     - +38.4
     - +44.6
   * - butterfly outputs
     - +155.8
     - +296.9
     - +55.4
     - +58.0
   * - freq_error inputs
     - +198.8
     - +282.9
     - +10.8
     - +7.0
   * - tap update
     - +23.2
     - +53.9
     - +33.4
     - +24.6
   * - error power monitor
     - +18.1
     - +72.5
     - +15.6
     - +22.4
   * - east hops, butterfly output
     - +421.2
     - +598.7
     - +16.5
     - +8.5

Global route ended with 28 tracks of overflow on 25 gcell edges, none of them short of a whole
track, against 18 tracks on 16 edges for release 1.2, and its tightest area (302.1, 212.0 um, at the
north end of the east region's west edge) at 99% of what detailed routing can fill. The loop was 17
ps closer to meeting than release 1.2's at the same stage, so the layout went on to detailed routing,
which ended with no violation. The wire length at global route fell from 548,492 to 538,116 um. The gain in the east region's port groups fits the shorter scan wiring,
which no longer pulls the east registers across the die, but that cause is not shown.

Sign-off
--------

``signoff run signoff/dogwood_dfe_spares.toml --record --out build/signoff_spares/dogwood_dfe``,
with the spare partition's run of :doc:`spare_partition_1` named by the ``[[macro]]``::

    PASS  drc          3 of 3 items passed, 998 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dogwood_dfe_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: spare_top_1.png

The final layout in grey with the top's own 45 groups marked (``scripts/spare_picture.py``); the
partitions' groups are inside their GDS and are not marked.

Worst slack by port group at sign-off against release 1.2 (``make spare-port-groups``, sign-off's
timing tables):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 setup
     - Spares setup
     - Release 1.2 hold
     - Spares hold
   * - all registers
     - +15.6
     - +43.4
     - +10.8
     - +11.2
   * - loop
     - +15.6
     - +43.4
     - +42.1
     - +30.5
   * - samples inputs
     - +150.8
     - +155.0
     - +21.8
     - +16.4
   * - ``time_error`` ports
     - +122.8
     - +149.3
     - +48.2
     - +45.9
   * - ``freq_error`` inputs
     - +207.5
     - +315.5
     - +16.0
     - +11.2
   * - bins inputs
     - +370.0
     - +394.4
     - +17.9
     - +13.8
   * - butterfly ports
     - +172.7
     - +343.0
     - +60.7
     - +54.3
   * - symbols ports
     - +539.5
     - +539.8
     - +42.2
     - +37.6
   * - error power monitor
     - +53.1
     - +79.8
     - +18.8
     - +21.6

Project checks
--------------

``make project-checks-spare-partition project-checks-spare-top`` at 0391e21, 21 steps, all PASS in
3 min 53 s. Each step that reads a partition first prints which one it read and fails on a netlist
without spare cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spare check, partition and top
     - 12 groups, 11,635 logic cells within 25 um of every kind (worst 21.1 um); 45 groups, 22,155
       logic cells in the regions and fences within 25 um (worst 23.4 um, tie-low); the AXI and
       symbols fences' flops 16.4 and 13.6 um from their farthest corners; every fault copy fails
   * - floorplan and scan targets
     - 10 of 10 at each level; chains 390, 391, 391, 391 and 752, 753, 753, 753
   * - partition equivalence
     - the placed spare partition equal to its RTL, with its 144 spare cells in the netlist
   * - pins
     - every partition pin where release 1.0's final DEF has it; every top pin on the compact table
   * - abstract against release 1.0's
     - 235 pins with VDD and VSS, 269 shapes, the same; a copy with one pin moved 0.048 um fails
   * - regions
     - every cell in its region's group; a copy with a spare taken out of its group fails
   * - four-state check after reset
     - pass
   * - scan shift
     - 36 of 36 chains, the spare flops in them
   * - flat timing
     - setup +40.86 ps slow, hold +8.67 ps fast, every mode
   * - clock spread
     - 38.9 ps slow, 17.3 ps fast from the block mean; port registers 11.7 and 15.3 ps; 1,250.4 ohm
   * - memory test on the final netlists
     - 48 of 48 macros
   * - IR maps at 1.25 times peak power
     - VDD 12.69 mV (top 10.64, partition 2.05), VSS 14.51 mV (11.38, 3.13), limit 19 mV
   * - hand-off
     - 30 views in ``build/handoff_spares`` with both spare lists
   * - partition identity fault
     - release 1.0's partition stops the scan shift and flat timing before they start

Before and after
----------------

Release 1.2's figures are from its sign-off run in ``build/signoff_compact/dogwood_dfe`` (the same
as Compact sign-off 1), release 1.3's from run B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, slow corner / hold, fast corner
     - +15.6 / +10.8 ps
     - +43.4 / +11.2 ps
   * - shift setup, slow corner
     - +4.587 ns
     - +4.615 ns
   * - port register skew, slow / fast (``cfg_clk``)
     - 19.3 / 15.9 ps (71.5 ps)
     - 13.2 / 12.6 ps (76.0 ps)
   * - mean clock arrival, slow / fast
     - 319.5 / 191.1 ps
     - 316.7 / 190.6 ps
   * - clock spread of the whole block, slow / fast
     - 26.2 / 22.3 ps
     - 38.9 / 17.3 ps
   * - clock slew at registers
     - 37.9 ps
     - 33.7 ps
   * - placed cells of the top
     - 36,304
     - 36,864
   * - spare cells
     - 0
     - 540 (45 groups), and 144 in each partition
   * - hold buffers
     - 5,323
     - 5,692
   * - repeaters
     - 5,046
     - 4,806
   * - setup repair buffers
     - 2,184
     - 1,974
   * - clock buffers
     - 171
     - 178
   * - standard cell area of the top
     - 4,503.2 um2
     - 4,583.2 um2
   * - utilization of the core
     - 63.7%
     - 63.8%
   * - utilization of the AXI fence, the symbols fence, the east region
     - 89.6%, 81.7%, 11.6%
     - 97.7%, 82.3%, 11.7%
   * - top chains
     - 741, 742, 741, 742
     - 752, 753, 753, 753
   * - power at the workload
     - 170.43 mW
     - 169.99 mW
   * - static drop, VDD / VSS
     - 1.219% / 1.303%
     - 1.216% / 1.300%
   * - wire length of the top
     - 483,596 um
     - 472,980 um
   * - die
     - 83,516.4 um2
     - 83,516.4 um2
   * - DRC, LVS
     - 0 in 171 of 851 windows, clean
     - 0 in 171 of 851 windows, clean

Cells by kind are from ``scripts/cell_composition.py`` and fence utilization from the final DEFs.
The 369 more hold buffers are on the scan links, which now join neighbouring flops. The AXI fence
holds 97.7% of its area after the tree and repair, close to full, and a later change in that fence
has little room. The clock spread of the whole block rose to 38.9 ps at the slow corner, within its
58.8 ps bound. The flat timing, the clock spread and the IR maps read the sign-off runs of both new
levels. Not run: DRC over the windows that the deck did not draw.
