Partition route 2: hold margin after routing
============================================

Run :doc:`partition_route_1` left 9.1 ps of hold slack at the fast corner after detailed routing,
against 10.0 ps after the repair on global routes. The flow of commit 47e228a aims the repair 2 ps
past the 10 ps margin of the Dogwood-DFE implementation plan (section Clock tree), and otherwise
rebuilt the same partition (RTL of commit ae2892c) with ``make partition``.

.. image:: partition_route_2.png

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Route 1 (margin 10 ps)
     - Route 2 (margin 12 ps)
   * - Hold buffers, clock tree and global route
     - 891 and 269
     - 1,012 and 243
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Setup WNS, slow corner, flow (ps)
     - +56.1
     - +59.3
   * - Hold WNS, fast corner, flow (ps)
     - +9.1
     - +11.0
   * - Setup WNS, sign-off (ps)
     - +66.3
     - +69.9
   * - Hold WNS, sign-off (ps)
     - +9.1
     - +10.8
   * - Placed cells
     - 14,077
     - 14,172
   * - Standard cell area (um2)
     - 1,942.9
     - 1,950.2
   * - Utilization, flow (cells and macros over the core)
     - 57.1%
     - 57.2%

The worst hold ends are now scan inputs at 11.0 to 11.4 ps, and the worst setup path is still the
butterfly's partial products (``u_butterfly.reduced_product_q[108]``, +59.3 ps in the flow).

Sign-off
--------

The layout was signed off as a whole (``signoff run signoff/butterfly_partition.toml -j 6
--record``, 23 minutes), which rewrote ``runs/signoff.csv``. Every check of the layout, its timing,
power and IR passed, and so did the bench, gate-level simulation and coverage::

   PASS  slack        54 of 54 items passed, 692 s
   PASS  clocks       15 of 15 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1236 s
   FAIL  mutants      1 of 2 items passed, 1357 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL butterfly_partition (not signed off): 25 passed; failed: mutants, structure

The two misses are those of :doc:`partition_signoff_1`, described in :doc:`partition_unread_inputs`
and :doc:`partition_mutants`, and now stand in ``signoff/pending``. The pending list was written
while this run went on, so it printed FAIL. A later whole run on the same layout, without
``--record``, printed the same figures, passed the record check and ended open::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN butterfly_partition (not signed off): 26 passed; open: mutants, structure

The table gives the figures of that later run.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func and capture, SS / TT / FF (ps)
     - +69.9 / +239.4 / +285.0
   * - Setup WNS, shift, SS / TT / FF (ps)
     - +3,681.8 / +3,769.0 / +3,814.6
   * - Hold WNS, every mode, SS / TT / FF (ps)
     - +21.5 / +15.7 / +10.8
   * - TNS, every mode and corner
     - 0
   * - Clock latency, slow corner, and skew (ps)
     - 170.5, 13.7
   * - Port register skew from the mean, slow corner (ps)
     - 6.6 (at most 58.8)
   * - Clock pin slew, typical corner (ps)
     - 42.5 (at most 60)
   * - Router violations, DRC markers beyond stock blocks, LVS
     - 0, 0, clean
   * - Power on the workload, typical corner (mW)
     - 16.81, of which 13.41 in the register files
   * - Static drop, VDD / VSS
     - 0.221% (1.54 mV) / 0.213% (1.49 mV) (at most 0.75%)
   * - Die, core (um2)
     - 6,030.3 (63.45 x 95.04), 5,052.0
   * - Standard cell area (um2), placed cells
     - 1,950.2, 14,172
   * - Utilization, sign-off (cells, taps and macros over the core)
     - 67.8%

The register files have a typical-only timing view, derated by 10% at every corner, and their power
is the requirement's estimate, so the slack of paths through them, the power and the drop are
estimates. The timing views for the top give a clock tree path of 132 to 187 ps at the slow corner,
96 to 134 ps at the typical corner and 75 to 104 ps at the fast corner. Every check passed on the
routed database as the flow left it, so no ECO stage was run. Flat timing of the partition inside
the top was not run.
