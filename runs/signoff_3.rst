Sign-off 3
==========

Both levels were signed off from a clean checkout in a folder of its own, on the layouts of
:doc:`partition_route_2` (unchanged, byte for byte) and :doc:`top_route_3`. The sign-off command ran
whole at each level with ``--record`` and then with ``--release``, which passed at both levels with
nothing open, and the project's checks ran on the files of those runs.

How it ran
----------

``make signoff SIGNOFF_ARGS='--record'`` ran at commit 1450ec2: the partition's flow, its whole
sign-off (``SIGNOFF PASS``) and its recorded figures. The sign-off command refuses ``--release`` and
``--record`` together, so the partition's release run followed as its own command, and passed::

   SIGNOFF PASS butterfly_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's recorded run of the next layout failed one rule, ``M9.W.5`` (M9 no wider than 2 um), on
the 8 um M9 straps of that grid; it recorded the top's figures. The grid took four 2 um straps under
each pad (commit 0162cd5), which moves no cell or signal wire, and the top was rebuilt from the
floorplan in the same folder and signed off with ``--release``, which compares its figures with the
recorded ones::

   SIGNOFF PASS dogwood_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s

The project's checks then ran as ``make project-checks`` on the same folder, each reading the netlists
and parasitics that the two sign-off runs wrote. ``lock`` is not applicable in a checkout without the
locked folder beside it; the locked limits are the ones the project holds.

Partition
---------

.. list-table:: Partition, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture
     - +69.9
     - +239.4
     - +285.0
     - +21.5
     - +15.7
     - +10.8
   * - shift
     - +3,681.8
     - +3,769.0
     - +3,814.6
     - +21.5
     - +15.7
     - +10.8

Die 63.45 x 95.04 um (6,030.3 um2), 14,172 placed cells, 1,950.2 um2 of cells, 67.8% of the core
with taps and register files. Power 20.15 mW on its own bench's workload run (estimate), static drop
0.222% (1.56 mV) against 0.75%. DRC 0 violations (20,739 markers in rules that stock blocks break
too); LVS clean. The partition's own bench catches 96.7% of the mutants over all modules and 95% in
control logic, and covers 98.9% of lines and 99.0% of branches.

Top
---

.. list-table:: Top, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture
     - +14.6
     - +199.1
     - +244.5
     - +34.8
     - +25.9
     - +13.1
   * - shift
     - +4,632.1
     - +4,728.0
     - +4,779.1
     - +34.8
     - +25.9
     - +13.1

Every TNS is 0. Port registers of ``core_clk`` stand 26.6 ps from their mean at the slow corner,
15.5 ps at the typical and 9.6 ps at the fast one (limit 58.8 ps), and those of ``cfg_clk`` 73.4 ps
(limit 117.6 ps). Mean clock arrival 321.3 ps at the slow corner and 198.6 ps at the fast one. Die 420
x 225.72 um (94,802.4 um2), 33,444 placed cells, 4,112.4 um2 of cells, 55.7% of the core. Power
169.71 mW (estimate, each partition at its own 20.15 mW), static drop 1.22% on VDD (8.53 mV) and
1.30% on VSS (9.07 mV) against 1.40%, fed at 500 and 400 points on the M9 straps under the bumps.
DRC 0 violations (324,143 markers in 16 rules that stock blocks break too; the deck ran on 194 of the
die's 966 windows), LVS clean, router 0 violations. Mutants 100% and 100%, coverage 98.9% of lines
and 97.7% of branches. The symbol rate is 1.7007 GBd.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check after reset
     - pass
   * - partition equivalence, placed netlist against RTL
     - pass
   * - top floorplan and scan targets, partition floorplan
     - pass
   * - scan shift of every chain of the final netlists
     - pass, 36 of 36
   * - flat timing on sign-off's netlists and extraction
     - pass in every mode: setup +14.6 ps (slow), hold +10.8 ps (fast), +18.7 ps (slow)
   * - clock spread of the whole block
     - pass: furthest register 35.5 ps (slow) and 10.9 ps (fast) from the block's mean, ``cfg_clk``
       mean 1.6 and 2.6 ps from it, highest clock net 1.25 kohm from driver to load
   * - memory test on the final netlists of both levels
     - pass, 48 of 48 register files
   * - IR maps at 1.25 times peak power
     - pass
   * - hand-off views and their check
     - pass, 28 views (GDS, LEF, Liberty at three corners, netlists, SPEF, constraints by mode and corner, manifest)

Not checked
-----------

DRC ran on the command's sample of windows only. The register files are judged by their typical-only
timing view and the requirements' power estimate, so timing into and out of them, power and drop
are estimates. The top's figures in ``runs/signoff.csv`` were recorded on the layout before the M9
change, which the release run compared within the command's 2%.
