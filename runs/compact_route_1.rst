Compact route 1
===============

Layout B of Compact placement 1 was routed and filled (``make compact-final``) and timed by the
sign-off command on its timing and layout groups (``signoff run signoff/dogwood_dfe_compact.toml
--only timing,layout,goals``). Its timing passed, setup +18.1 ps and hold +11.3 ps, but the clock
check failed::

    FAIL  clocks       21 of 24 items passed, 511 s
          fail slew/func/TT: 91.751 ps (at most 60), u_dfe.u_update.gradient_q[91]$_DFF_P_/CLK; 631 of 2970 pins over

Cause
-----

The tree builder's report showed trees far worse than release 1.0's on the same taps, the west
tap included, whose region is unchanged:

.. list-table::
   :header-rows: 1

   * - Tree
     - Release 1.0: skew, worst register slew
     - Layout B: skew, worst register slew
   * - filter tap
     - 2.3 ps, 29.9 ps
     - 29.0 ps, 127.5 ps
   * - north-west tap of the east region
     - 12.2 ps, 42.7 ps
     - 69.2 ps, 178.1 ps
   * - west tap
     - 3.9 ps, 37.9 ps
     - 23.0 ps, 87.3 ps
   * - tap update gate (``u_dfe.u_update.u_gradient_gate``)
     - 2.6 ps, 50.9 ps
     - 57.8 ps, 223.2 ps

The filter tap's 13 leaves stood together at x = 307.6 to 311.9 um by the middle channel's east
end, and drove registers up to 60 um away. The cause was seven registers of the filter and the
monitor (``u_dfe.u_loop.sample_data[14]``, ``u_error_input.out_valid`` and five of
``u_error_power``) placed at x = 164 to 167 um in the south channel, at the foot of the
``core_clk`` pin. Each tree that reached one of them stretched across the die. The flow's region
step (``flow/dogwood_dfe/region_cells.tcl``) releases a cell that stands outside its group's
region and moves a port buffer to its pin. Before the tree, a register's clock pin is on the
``core_clk`` port's net, so a register that global placement left just outside its fence was
taken for a port buffer and moved to the clock pin. Release 1.0 has no register outside its
fence at that point, and the derivative's fences, with the notch in the filter fence, left seven.

Two settings of the tree builder were tried first and changed nothing that mattered: no skew on
purpose (identical tree), and clusters of at most 24 sinks within 25 um (more leaves out of
place). Both were dropped.

Fix
---

The region step now leaves a register or clock gate in its group, so that legalization takes it
back into its fence, and never moves a register to a port's pin. A register without a group still
joins the region in which it stands, which is how the ECO of release 1.1 places its new flops. A
first version of the fix left every register alone, and the ECO's 383 new flops then stayed
without a group and were moved up to 150 um out of the east region, which failed the ECO's
global route in the first run from a clean checkout (:doc:`signoff_4`). The script is shared with
release 1.0, so release 1.0's top was rebuilt with each version in a build folder of its own,
from synthesis to GDS, and the ECO and the derivative with the second:

.. list-table::
   :header-rows: 1

   * - File
     - Commit f95bd6d
     - With the fix
   * - ``5_2_route.odb``
     - c19ec809e8769eae...
     - c19ec809e8769eae...
   * - ``6_final.def``
     - d2038523da1cf781...
     - d2038523da1cf781...

Release 1.0's routed database and final DEF are byte for byte the same with both versions, so the
ECO of release 1.1 starts from the same database. The final GDS was not compared, because its
header holds the time at which it was written. With the second version, a fresh build of release 1.0, the ECO of release 1.1
and the derivative (``make eco-final compact-final`` in a build folder of its own, at commit
acb6bbf) gave the same files as the runs above, which used the original script for the ECO and the
first version for the derivative:

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run
     - Fresh build at acb6bbf
   * - ECO ``eco_4_route.odb``
     - 94e7ba2883534b3f...
     - 94e7ba2883534b3f...
   * - ECO ``6_final.def``
     - b1ccfbc3ce92311d...
     - b1ccfbc3ce92311d...
   * - derivative ``5_2_route.odb``
     - c2eb2c0745fdc860...
     - c2eb2c0745fdc860...
   * - derivative ``6_final.def``
     - 86a2a8f7657f379d...
     - 86a2a8f7657f379d...

Layout C
--------

Layout B with the fix was taken through global route again. Every tree now has a skew of at most
8.4 ps and a worst register slew of at most 54.7 ps, and the port registers' worst distance from
their mean fell from 61.6 to 17.3 ps at the slow corner after two buffers ahead of the filter tap
(``4_cts_port_balance.txt``). At global route the loop is at -31.1 ps and the ``samples_*``
inputs at 157.3 ps, with no register outside its region. The worst loop path launches 52.6 ps
after its capture register's clock. 16 gcell edges exceed their adjusted
capacity by 18 tracks, all with free tracks left, and the tightest gcell is at 101% at
(311.2, 212.0 um), where the north channel meets the east region.

Routed, filled and timed in the same way, layout C passes every timing and layout check::

    PASS  slack        57 of 57 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: die_area_um2=83516 cell_area_um2=4503.2 power_mw=170.43 setup_slack_ns=0.015597 hold_slack_ns=0.010771

The flow's own timing on its extraction after the routing ECO was setup +1.3 ps and hold
+10.9 ps. The routing ECO added hold buffers to 5,323, against 4,778 in release 1.1.

.. image:: compact_route_1.png

Layout C is the derivative's layout, signed off in Compact sign-off 1.
