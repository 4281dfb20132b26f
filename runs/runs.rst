Runs
====

Each row is one run of the partition or top flow. Slack is at the slow corner for setup and at the
fast corner for hold, before the clock tree unless the stage says otherwise. Overflow is the count
of congested global-routing tiles. Area is the standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL, flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`partition_synth_1`
     - partition
     - 1f1bd54, 7d625f4
     - synthesis
     - +5 (estimate)
     - 0
     -
     -
     -
     - 1372
   * - :doc:`partition_place_1`
     - partition
     - 1f1bd54, 7d625f4
     - detailed placement
     - +14.7
     - 0
     - -10.8
     - 6
     - not run
     - 1559
   * - :doc:`partition_place_2`
     - partition
     - ae2892c, 604f0ec
     - detailed placement
     - +91.8
     - 0
     - -10.8
     - 6
     - not run
     - 1836
   * - :doc:`top_place_1`
     - top
     - ae2892c, 2621282
     - detailed placement
     - -695.1
     - -82,540
     - -9.7
     - 10,917
     - not run
     - 3870
   * - :doc:`partition_route_1`
     - partition
     - ae2892c, f2d64c2
     - GDS, sign-off
     - +66.3 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 1943
   * - :doc:`partition_route_2`
     - partition
     - ae2892c, 47e228a
     - GDS, sign-off
     - +69.9 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 1950
   * - :doc:`top_place_2`
     - top
     - 7148e6e, 53c770a
     - detailed placement
     - -155.9 (+30.1 in ``func``)
     - -1,102
     - +0.6
     - 20
     - not run
     - 3682
   * - :doc:`top_route_1`
     - top
     - 7148e6e, 2c156f2
     - GDS, partial sign-off
     - +24.2 (sign-off)
     - 0
     - -1.3 (sign-off)
     - 30
     - 0
     - 3891
   * - :doc:`top_route_2`
     - top
     - 7148e6e, 0f63636
     - GDS, partial sign-off
     - +27.9 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 17
     - 0
     - 4242
   * - :doc:`handoff`
     - both
     - 7148e6e, b9f3b01
     - hand-off views of top route 2 and partition route 2
     - +43.22 (top ports, Liberty, plain constraints)
     - 0
     - +11.30 (top ports, Liberty, plain constraints)
     -
     -
     -
   * - :doc:`flat_timing`, sign-off's files
     - both, flat
     - Sign-off 2 layouts, f14847e
     - flat timing, every mode
     - -4.87 (slow)
     - -13.21
     - -15.17 (slow), +9.40 (fast)
     -
     -
     -
   * - :doc:`clock_spread`
     - both, flat
     - Sign-off 2 layouts, f14847e
     - clock spread in ``func``: port registers 60.6 ps (slow) and 30.8 ps (fast) from the block's mean
     -
     -
     -
     -
     -
     -
   * - :doc:`partition_mutants` (fourth run)
     - partition
     - 26f2440, bench a83b405
     - bench, mutants (29 of 30, 19 of 20), coverage, gate simulation, power 20.15 mW
     -
     -
     -
     -
     -
     -
   * - :doc:`top_route_3`
     - top
     - 0951f08, 0162cd5
     - GDS, whole sign-off (release)
     - +14.6
     - 0
     - +13.1
     - 0
     - 0
     - 4112
   * - :doc:`signoff_3`
     - both, clean checkout
     - 0951f08, 1450ec2 and 0162cd5
     - whole sign-off with --record, then --release, SIGNOFF PASS at both levels; every project check passes
     - +69.9, +14.6
     - 0
     - +10.8, +13.1
     -
     - 0
     -
   * - :doc:`eco_1`
     - top, release 1.1 ECO
     - patch 208c899, ECO a53224b
     - ECO to GDS on release 1.0's routed top, whole sign-off of ``dogwood_dfe_eco1`` with --record, then --release, SIGNOFF PASS; every project check passes on the changed top
     - +27.9
     - 0
     - +13.9
     - 0
     - 0
     - 4601
   * - :doc:`compact_place_1`
     - top, release 1.2 derivative
     - release 1.1 netlist, a5c536d without 3663844
     - global route, two fence layouts; whole flow of release 1.0 rebuilt beside it
     - -30.0 (loop, global route estimate)
     -
     - -6.0
     - 25 edges, 26 tracks
     -
     - 4424
   * - :doc:`compact_route_1`
     - top, release 1.2 derivative
     - release 1.1 netlist, a5c536d and 3663844
     - GDS twice; sign-off timing and layout groups (clock slew failed, then passed)
     - +15.6
     - 0
     - +10.8
     - 16 edges, 18 tracks
     -
     - 4503
   * - :doc:`compact_signoff_1`
     - top, release 1.2 derivative
     - release 1.1 netlist, a5c536d and 3663844; configuration ab89551
     - whole sign-off of ``dogwood_dfe_compact`` with --record, SIGNOFF PASS; every project check passes
     - +15.6
     - 0
     - +10.8
     -
     - 0
     - 4503
   * - :doc:`signoff_4`
     - all, clean checkout
     - 2e2c339
     - ``make signoff SIGNOFF_ARGS=--release`` over the partition and releases 1.0, 1.1 and 1.2, 35 of 35 steps pass
     - +69.9, +14.6, +27.9, +15.6
     - 0
     - +10.8, +13.1, +13.9, +10.8
     -
     - 0
     -
   * - :doc:`spare_partition_1` run A
     - partition, release 1.3
     - release 1.0 netlist, working tree before d7c22b2
     - global route, groups planned to the radius at their middle
     - +37.2 (global route)
     - 0
     - +12.1 (global route)
     - 0
     - not run
     -
   * - :doc:`spare_partition_1` runs B to D
     - partition, release 1.3
     - release 1.0 netlist, d7c22b2
     - sign-off with --record: B fails port buffers, C fails structure, D SIGNOFF PASS
     - +45.8
     - 0
     - +8.0
     - 0
     - 0
     - 1954
   * - :doc:`spare_top_1` run A
     - top, release 1.3
     - release 1.1 netlist, working tree before 36ab97c
     - clock tree; detailed placement after the tree 7 sites short in a fence
     -
     -
     -
     -
     - not run
     -
   * - :doc:`spare_top_1` run B
     - top, release 1.3
     - release 1.1 netlist, d7c22b2 and 36ab97c
     - whole sign-off of ``dogwood_dfe_spares`` with --record, SIGNOFF PASS; every project check passes
     - +43.4
     - 0
     - +11.2
     - 28
     - 0
     - 4583
   * - :doc:`signoff_5`
     - all, clean checkout
     - 4600c66
     - ``make signoff SIGNOFF_ARGS=--release`` over six configurations, 58 of 58 steps pass
     - +69.9, +14.6, +27.9, +15.6, +45.8, +43.4
     - 0
     - +10.8, +13.1, +13.9, +10.8, +8.0, +11.2
     -
     - 0
     -
   * - :doc:`eco_2`
     - top, release 1.4 metal-only ECO
     - patch and change list 027760b
     - patch stage stopped on two nets with M7 trunks, then four router violations on pruned tie
       nets; then ECO to GDS on release 1.3's final top, whole sign-off of ``dogwood_dfe_eco2`` with
       --record, SIGNOFF PASS; every project check passes on the changed top
     - +43.3
     - 0
     - +11.1
     - 0
     - 0
     - 4583
   * - :doc:`signoff_6`
     - all, clean checkout
     - 4a2ee2e
     - ``make signoff SIGNOFF_ARGS=--release`` over seven configurations, 86 of 86 steps pass
     - +69.9, +14.6, +27.9, +15.6, +45.8, +43.4, +43.3
     - 0
     - +10.8, +13.1, +13.9, +10.8, +8.0, +11.2, +11.1
     -
     - 0
     -
   * - :doc:`eco_3`
     - partition and top, release 1.5 metal-only ECO
     - patch and change list of the release commit
     - ECO to GDS and views on release 1.3's final partition in one pass, 13 nets routed on M2 to
       M5; whole sign-off of ``butterfly_partition_eco3`` and ``dogwood_dfe_eco3`` with --record,
       SIGNOFF PASS (the top's first runs stopped on a frozen start equal to the final layout and
       on a missing release 1.4 synthesis); every project check passes
     - +45.8, +43.3
     - 0
     - +8.2, +11.1
     - 0
     - 0
     - 1954, 4583
   * - :doc:`signoff_7`
     - all, clean checkout
     - f79cc7e
     - ``make signoff SIGNOFF_ARGS=--release`` over nine configurations, 111 of 111 steps pass
     - +69.9, +14.6, +27.9, +15.6, +45.8, +43.4, +43.3, +45.8, +43.3
     - 0
     - +10.8, +13.1, +13.9, +10.8, +8.0, +11.2, +11.1, +8.2, +11.1
     -
     - 0
     -

Records of checks that are not flow runs: :doc:`partition_mutants` (the mutant draw and its
survivors), :doc:`equiv_partition`, :doc:`scan_shift` (every chain of the final netlists),
:doc:`flat_timing` (both levels timed flat), :doc:`clock_spread` (the clock arrivals of the whole block,
and the two timers compared on the top), :doc:`ir_maps` (static drop at 1.25 times peak power),
:doc:`bist_final` (the memory test of every partition on the final netlists of both levels) and
:doc:`signoff_2`, :doc:`signoff_3`, :doc:`signoff_4`, :doc:`signoff_5`, :doc:`signoff_6` and :doc:`signoff_7` (the whole sign-off from a clean checkout).
