Compact sign-off 1
==================

Layout C of :doc:`compact_route_1` (flow at commit a5c536d with the region fix of 3663844) was
signed off whole with ``--record`` (``signoff run signoff/dogwood_dfe_compact.toml --record --out
build/signoff_compact/dogwood_dfe``, with release 1.0's partition run beside it for the level
check), and every project check then ran on it (``make project-checks-compact``)::

    PASS  drc          3 of 3 items passed, 881 s
          note: the deck ran on 171 of the die's 851 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dogwood_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote 18 figures to ``runs/signoff.csv``. The release run and the whole ``make signoff``
from a clean checkout are recorded in :doc:`signoff_4`.

.. image:: compact_route_1.png

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
   * - die area
     - at most 83,520 um2 (goal), 94,803 um2 (locked)
     - 83,516.4 um2, 370.00 x 225.72 um
   * - setup, func and capture
     - WNS >= 0
     - +15.6 ps slow, +200.6 ps typical, +242.3 ps fast; shift +4.59 ns slow
   * - hold
     - WNS >= 0
     - +10.8 ps fast, +18.0 ps typical, +26.8 ps slow
   * - port register skew
     - 58.8 ps, ``cfg_clk`` 117.6 ps
     - 19.3 ps slow, 15.9 ps fast (``cfg_clk`` 71.5 ps slow)
   * - clock slew at registers
     - 60 ps
     - 37.9 ps typical
   * - static drop, top
     - 1.40%
     - VDD 1.219%, VSS 1.303% at 170.43 mW (estimate)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations in 171 of 851 windows; pins traced clean
   * - mutants, coverage
     - 85% and 70%; 90%
     - 30 of 30 and 20 of 20; lines 99.0%, branches 97.9%
   * - equivalence of the final netlist with its synthesis and the RTL
     - proof
     - pass; 14 of 10,667 compare points in ``u_error_power`` rest on 20,000 random cycles

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pin table (``make compact-pins-check``)
     - equal to the one generated from release 1.0's final DEF; the final DEF's 1,481 pins where the
       table puts them, within half an M5 track (this comparison was added at commit 68bf54d and run
       on the same DEF; release 1.0's DEF fails it with 974 pins)
   * - regions (``make compact-regions``)
     - 383 monitor flops, all in the east region's group; no cell in a region without its group
   * - four-state check, patched sources
     - pass
   * - floorplan and scan targets, derivative's own
     - 10 of 10: die 370 um with 8 columns, array at 20.112 um, channels 11.88 um, SLVT 8.7%, chains of
       741, 742, 741 and 742 flops
   * - scan shift
     - 36 of 36 chains
   * - flat timing, every mode
     - setup +15.3 ps slow, hold +9.8 ps fast
   * - clock spread
     - 26.2 ps slow and 22.3 ps fast from the block mean; port registers 20.8 and 21.9 ps; ``cfg_clk``
       port registers 71.4 ps; 1,252.6 ohm driver to load
   * - memory test on the final netlists
     - 48 of 48 macros
   * - IR maps at 1.25 times peak power
     - VDD 12.60 mV, VSS 13.34 mV (top and partition added), against 19 mV
   * - hand-off views (``build/handoff_compact``)
     - 28 views and their check; the first run failed because the hand-off LEF read release 1.0's
       supply points, and passed once the derivative's configuration was named (commit 681c457)

Against release 1.1
-------------------

Release 1.1's figures are from the rebuild of commit f95bd6d in this checkout, whose sign-off
passed with the same figures as the run record ECO 1. Cells by kind are counted from each final DEF
(``scripts/cell_composition.py``), areas by place with ``scripts/region_utilization.py``, and slack
by group with ``make compact-port-groups`` on the two sign-off runs' own timing tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - die area
     - 94,802.4 um2
     - 83,516.4 um2 (-11.9%)
   * - top's own standard-cell area
     - 4,601.4 um2
     - 4,503.2 um2
   * - of it, hold buffers
     - 400.3 um2
     - 434.4 um2
   * - utilization of the core, cells and partitions
     - 55.9%
     - 63.4%
   * - utilization of the east region
     - 15.6% of 24,572 um2
     - 28.0% of 13,313 um2
   * - synthesized cells placed
     - 22,328
     - 22,107
   * - hold buffers
     - 4,778
     - 5,323
   * - repeaters, setup repair, port buffers, clock buffers
     - 5,415, 2,904, 1,473, 165
     - 5,046, 2,184, 1,473, 171
   * - wire length
     - 541,457 um
     - 483,596 um
   * - power at the workload
     - 170.66 mW
     - 170.43 mW
   * - static drop, top
     - VDD 1.219%, VSS 1.296%
     - VDD 1.219%, VSS 1.303%

Worst slack by group, setup at the slow corner and hold at the fast corner (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - ``time_error_*`` outputs
     - 125.4
     - 122.8
     - 47.2
     - 48.2
   * - loop
     - 27.9
     - 15.6
     - 34.5
     - 42.1
   * - ``samples_*`` inputs
     - 154.4
     - 150.8
     - 19.1
     - 21.8
   * - ``freq_error_*`` inputs
     - 301.8
     - 207.5
     - 14.8
     - 16.0
   * - ``bins_*`` inputs
     - 374.6
     - 370.0
     - 21.3
     - 17.9
   * - ``butterfly_*`` outputs
     - 209.9
     - 172.7
     - 75.5
     - 60.7
   * - ``symbols_*`` outputs
     - 550.1
     - 539.5
     - 33.0
     - 42.2
   * - error power monitor
     - 99.1
     - 53.1
     - 26.6
     - 18.8
   * - all registers
     - 27.9
     - 15.6
     - 13.9
     - 10.8

The loop is the block's worst path in both releases, and it lost 12.3 ps. At global route its worst
paths launch 53 to 77 ps after their capture register's clock in the derivative's layouts and
61 ps after in release 1.0 (:doc:`compact_place_1`, :doc:`compact_route_1`), and the derivative's filter fence is 81 um tall against 67 um. The monitor
and the east hops lost margin in the region that is 50 um narrower, and all stay positive. The die
is 11,286 um2 smaller, while the top's own cells take 98 um2 less, with 545 more hold buffers
(34 um2 more) behind the new clock tree.

Not checked here: the release run and the whole ``make signoff`` from a clean checkout, which
:doc:`signoff_4` records.
