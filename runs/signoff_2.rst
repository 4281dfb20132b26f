Sign-off 2
==========

``make signoff`` ran from a clean checkout of commit 224a989 in a folder of its own. It synthesized
and laid out both levels from the sources, ran the sign-off command whole on each, and went on to the
project's own checks. The layouts are those of :doc:`partition_route_2` and :doc:`top_route_2`: the
top's final DEF is byte for byte the one of the working tree, and the partition's matches but for the
date in the GDS header.

Partition
---------

``SIGNOFF PASS butterfly_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
goals, faults``. The mutant bars are met with the partition's own bench as an extra bench; the
command notes that the top's bench alone catches 80% and 85%, which is what a release counts.

.. list-table:: Partition, worst slack (ps), every mode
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

Every TNS is 0. Die 63.45 x 95.04 um (6,030.3 um2), core 5,052 um2, 14,172 placed cells, cell area
1,950.2 um2 without taps, 67.8% of the core with taps and the register files. Router violations 0;
DRC 0 violations (20,739 markers in 11 rules that stock blocks break too, which the command does not
judge); LVS clean (0 shorts, 0 of 16,459 nets open). Static drop 0.221% on VDD and 0.213% on VSS
against 0.75%, at 16.81 mW. Coverage 98.9% of lines and 98.5% of branches.

Top
---

The first whole run ended ``SIGNOFF FAIL dogwood_dfe: 27 passed; failed: structure, record``::

   FAIL  structure    4 of 6 items passed, 75 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dogwood_dfe: run once with --record, and commit it

The slave decodes word addresses and answers only OKAY or SLVERR, as the Dogwood-DFE interface states
(section Register map), so the six bits are listed under ``[[allow]]`` with that reason (commit
2acffdc), and the top was run again whole with ``--record``. Every other check passed: slack,
clocks, electrical, sdc, constrained and exceptions in all three modes at all three corners, bench,
coverage, mutants, gatesim on the final netlist, equivalence, crossings, placement, macros, grid,
routing, power, IR, DRC, LVS and the level check against the partition's run.

.. list-table:: Top, worst slack (ps), every mode
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture
     - +27.9
     - +148.7
     - +207.8
     - +18.4
     - +19.6
     - +11.6
   * - shift
     - +4,581.3
     - +4,704.4
     - +4,743.2
     - +18.4
     - +19.6
     - +11.6

Every TNS is 0. Die 420 x 225.72 um (94,802 um2), core 94,445 um2, 35,208 standard cells and 9,828
taps of the top's own, cell area 4,241.7 um2, eight partitions and their 48 register files. Port
register skew 39.8 ps against 58.8 ps. Static drop 1.31% on VDD and 1.36% on VSS against 1.40%, at
143.12 mW. Wire length 498,330 um. Symbol rate 1.7007 GBd at 2 symbols a cycle.

The second whole run, on the same build folder after a pull of commit 2acffdc, passed::

   PASS  structure    6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2008 s
           note: the deck ran on 194 of the die's 966 windows; --seed draws others
           note: 210409 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dogwood_dfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in that folder, which has no locked limits beside it, and the
record check wrote the figures that ``runs/signoff.csv`` now holds. DRC ran on a sample of windows,
as the command does at this size. LVS traced metal and vias to the cells' pins (0 shorts, 0 of 39,858
nets open, 0 of 1,481 port labels missing). Mutants 30 of 30 and 20 of 20, coverage 98.9% of lines and
97.7% of branches.

Project checks
--------------

The loop over the project's checks in ``signoff.mk`` stopped make as it parsed (``unterminated call
to function 'foreach'``), so the checks did not run in that pass. They became explicit steps of
``make project-checks`` (commit df612a2), which then ran on the clean checkout's build folder::

   PASS xcheck
   PASS partition-equiv
   PASS top-check
   PASS partition-floorplan
   PASS scan-shift
   FAIL flat-timing
   PASS ir-maps

Scan shift: 36 chains, 36 pass, 14,991 flops on them. IR maps: 13.41 mV on VDD and 13.75 mV on VSS at
1.25 times peak power, top and partition added, against 19 mV. Flat timing misses at the slow corner
in every mode, as in :doc:`flat_timing` and :doc:`top_route_2`:

.. list-table:: Flat timing of the whole block (ps)
   :header-rows: 1

   * - Mode
     - Setup SS (TNS)
     - Hold SS (TNS)
     - Setup FF
     - Hold FF
     - Across a partition's edge, setup SS and hold FF
   * - func, capture
     - -34.0 (-166.9)
     - -21.4 (-834.8)
     - +197.0
     - +1.5
     - +145.8, +13.4
   * - shift
     - +4,555.0
     - -21.4 (-834.8)
     - +4,759.1
     - +1.5
     - +4,557.8, +13.4

The design is therefore not signed off: the sign-off command passes at both levels, and one of the
project's checks misses. The status folder of this run also keeps ``FAIL signoff-dogwood_dfe`` from
the first pass, before the structure entries.
