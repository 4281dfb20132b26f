Top route 3
===========

The top's clock was rebuilt at the cause of the flat timing miss of :doc:`top_route_2`, and its
power grid was strengthened for the partitions' peak power. The flow of commit 0162cd5 takes the
placed top through the new clock distribution, routing with a scripted hold ECO, and GDS
(``make top-final THREADS=8``). The layout of this record is the one that the whole sign-off of
:doc:`signoff_3` judged.

Cause
-----

In Top route 2 the tree builder built the top's register tree from the clock port, with nets that
ran across the die: ``clknet_1_0_0_core_clk`` went 293 um on M6 from the west region to the east
region, 3.7 kohm from its driver to its furthest load and 38.5 fF, an Elmore delay of 51 ps. Such
wire delay does not scale between the corners as cell delay does, so a balance of the partitions'
flops against the top's registers that held at the fast corner left them 76 ps apart at the slow
one. The extracted arrivals, in the layout tool on the flow's extraction::

   Top route 2  slow: top registers 428.5 ps (406.2 to 494.4), partition flops 504.6 ps
                fast: top registers 272.3 ps (251.4 to 283.8), partition flops 285.0 ps

The balance was also made on placement estimates, which priced those long wires about 110 ps
slower than the extraction. The run record :doc:`clock_spread` showed that the layout tool and
OpenROAD agree within 0.2 ps on the same files, and that the 25 ps between the flow's and sign-off's
view of that tree came from the extraction: sign-off keeps the trunk's 3,458 ohm as one resistor,
the flow splits it into 81.

Fix
---

``flow/dogwood_dfe/clock_distribution.tcl`` builds the distribution before the tree builder runs
(plan, section Top clock tree). Repeaters stand at most 75 um apart from the port through the
H-tree to the partitions and through trunks to a tap in the west region, a tap in each quarter of
the east region and one in the filter's fence; the clock gates hang on the east trunk, and
``cfg_clk`` runs through a trunk of its own. The tree builder works only below the taps, the gates
and the ``cfg_clk`` trunk, with the partition's bound of 30 ps. The flow's buffers join the fence
they stand in, because the tree builder moved every other cell out of the fences, 50 um and more,
in the first trial.

``clock_groups.tcl`` balances every group below the distribution to the latest ``core_clk`` group
at both corners: the west tap, the east region, each clock gate, ``cfg_clk`` and the partitions'
flops through the internal latency of their timing view. ``cfg_clk`` first came out 187 ps before
``core_clk``, which broke hold across the crossing, and is now a group of its own.

``route_eco.tcl`` repairs hold in ``func`` on the extracted routes at the end of detailed routing,
through the layout tool's repair on extracted parasitics (``tools/routed_repair.tcl``), which routes
and extracts again after each round. Its first form called ``repair_timing``, which re-estimates
parasitics from the placement and found no hold miss where extraction showed -11.6 ps.

Trials
------

Each trial ran from the clock tree on (from the floorplan where the grid changed), in a separate
worktree, and was read in the layout tool on the flow's extraction and by sign-off
(``--only slack,clocks,electrical`` and ``--only power,ir``, each with its own folder).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - the old tree with ``-distance_between_buffers 60`` and clusters of at most 40 um
     - 15 levels, latency 535 to 661 ps, the 4.4 kohm trunk still there; not kept
   * - 2 to 4
     - the distribution with three, then five taps, gates on the trunk
     - gated registers first 80 ps late, then the groups within 10 ps on estimates
   * - 5, 6
     - ``cfg_clk`` trunk; the flow's buffers join their fence
     - every clock net under 1.46 kohm, the tree's Elmore delay at most 10.7 ps; flat timing passes
       (setup +11.1 ps, hold +9.5 ps); sign-off setup +21.9 ps, hold +9.5 ps, clocks and electrical
       pass
   * - 9 to 11
     - ``cfg_clk`` balanced as a group, hold ECO in the route stage
     - sign-off setup +26.8 ps, hold +10.5 ps
   * - 11, IR
     - the partition's peak power (20.15 mW, its own bench)
     - static drop 1.57% (VDD) and 1.63% (VSS) at 169.6 mW, over the 1.40% share
   * - 12
     - M7 straps 1.088 um, M9 straps 8 um, filter tap
     - VDD 1.26%, VSS 1.42%; 1.088 um is not in M7's width table, so not kept
   * - 13
     - a second M7 pair of 0.544 um beside the first, M9 8 um
     - VDD 1.26%, VSS 1.36% at 169.7 mW; sign-off setup +11.5 ps, hold +15.2 ps
   * - 14, 15
     - ECO through the repair on extracted parasitics; empty tap taken out
     - sign-off setup +14.6 ps, hold +14.2 ps, clocks pass; flat timing on the flow's files setup
       +3.9 ps, hold +11.0 ps

Results
-------

The figures below are of the layout that :doc:`signoff_3` judged (commit 0162cd5), read by the
sign-off command and by the project's checks on sign-off's own netlists and extraction.

.. list-table:: Clock of the whole block, sign-off's extraction, ``func`` (ps)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Bound
   * - mean ``core_clk`` arrival over the block's 14,946 registers
     - 330.1
     - 197.3
     -
   * - furthest register from that mean
     - 35.5
     - 10.9
     - 58.8
   * - furthest top port register from that mean
     - 35.5
     - 10.9
     - 58.8
   * - ``cfg_clk`` mean from the ``core_clk`` mean
     - 1.6
     - 2.6
     - 58.8
   * - ``cfg_clk`` port registers from the ``cfg_clk`` mean
     - 73.4
     - 39.5
     - 117.6

The highest clock net from driver to furthest load is 1.25 kohm, the partition's own first clock net; the top's highest is ``clock_tap_west_out`` at 1.17 kohm (bound 1.5 kohm). On the
extraction comparison (``make clock-extraction-compare``) a register's arrival on sign-off's
extraction differs from the flow's by -2.2 to +5.6 ps (mean +3.1 ps; the largest net difference is 1.9 ps of wire on ``clock_htree_root_out``) at the slow corner, against 25 ps on the old tree's
trunk; the plan's bound is 5 ps, so finding B6 stays open at that figure.

.. list-table:: Placed cells of the top by kind (``scripts/cell_composition.py`` on the final DEF)
   :header-rows: 1

   * - Kind
     - Top route 2
     - Top route 3
   * - synthesized logic (19,809 cells out of synthesis)
     - 19,520
     - 19,495
   * - clock buffers
     - 143
     - 165
   * - port buffers
     - 1,473
     - 1,473
   * - hold buffers
     - 6,456
     - 4,631
   * - repeaters (slew, capacitance and length repair)
     - 5,467
     - 5,506
   * - setup repair
     - 2,149
     - 2,174
   * - placed cells
     - 35,208
     - 33,444

The rebuilt clock made 1,825 hold buffers unnecessary; they are gone from the layout, and the routing
ECO added its own few on top of the tree's repair. Synthesis gives 19,809 cells; repair removes or
merges a few hundred of them. The whole block holds 33,444 + 8 x 14,172 = 146,820 placed cells and
48 register files.

Sign-off reads, on this layout (release run of :doc:`signoff_3`): setup +14.6 ps at the slow corner
and hold +13.1 ps at the fast one in ``func`` and ``capture`` (shift setup +4.63 ns), every TNS 0;
port registers 26.6 ps from their mean at the slow corner and 9.6 ps at the fast one (limit
58.8 ps), ``cfg_clk`` port registers 73.4 ps (limit 117.6 ps); mean clock arrival 321.3 ps (slow),
242.7 ps (typical) and 198.6 ps (fast) against 454.2 ps and 297.4 ps in Top route 2; static drop
1.22% on VDD and 1.30% on VSS at 169.7 mW (share 1.40%); DRC 0 violations; LVS clean. Flat timing on
sign-off's files passes in every mode: setup +14.6 ps at the slow corner, hold +10.8 ps at the fast
one (+18.7 ps at the slow one).

Not run
-------

The typical corner of the clock spread, slew bounds in the spread check, and a DRC run on all 966
windows of the die (the command samples 194).
