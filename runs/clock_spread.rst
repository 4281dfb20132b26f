Clock spread
============

``make clock-spread`` measures the clock tree of the whole block from the extracted layout. It loads
the block as flat timing does (both final netlists, the top's parasitics and the partition's under
each of the eight instances, the ``func`` constraints with the tree built) and runs one session at
the slow and one at the fast corner. The registers are chosen as the port budgets choose them:
rising-edge registers of ``core_clk``, without macros and clock gates, each at the midpoint of its
early and late arrival.

Each session reports the mean arrival over every register of the block and the register furthest
from it, and the top's port registers measured against that mean. A port register is the register
that a timed path from an input port ends at or a timed path to an output port starts at, where the
port has a delay against a clock. The resets, which are bounded by a maximum delay alone, are left
out. ``cfg_clk`` port registers are measured against the mean of the ``cfg_clk`` registers. The
spread of each group (top registers, each instance, port registers) is given as minimum, mean and
maximum. Every net of the ``core_clk`` and ``cfg_clk`` networks at both levels is read from the
parasitics, with its total resistance (the sum of its resistors), the resistance from its driver to
its furthest load and its total capacitance, and the 20 highest of each are listed. A partition's
nets are listed once, because one parasitics file serves all eight instances.

.. list-table:: Bounds, make variables with provisional values
   :header-rows: 1

   * - Variable
     - Value
     - Bounds
   * - ``CLOCK_SPREAD_PORT_PS``
     - 58.8 ps
     - any top port register of ``core_clk`` from the block's mean
   * - ``CLOCK_SPREAD_CFG_PORT_PS``
     - 117.6 ps
     - any port register of ``cfg_clk`` from the mean of ``cfg_clk`` (5% of its period, as 58.8 ps is
       of ``core_clk``)
   * - ``CLOCK_SPREAD_BLOCK_PS``
     - 120 ps
     - any register of ``core_clk`` from the block's mean
   * - ``CLOCK_NET_MAX_OHM``
     - 1500 ohm
     - the total resistance of any clock net

A session also fails on a missing file, a link or parasitics that do not read, a clock that is
missing or not propagated, a register without an arrival, no registers or no port registers found,
a port path search that reaches its limit of 100,000 paths, a clock net missing from the
parasitics, a clock net without exactly one driver or with a load that its resistors do not reach,
and a line of a clock net's section that it cannot parse. The target writes ``summary.tsv`` and
``inputs.txt`` under ``build/clock_spread``, and a report and every register's arrival for each
corner under ``reports/``.

Sign-off's files of Sign-off 2
------------------------------

The run read the files that the sign-off runs of :doc:`signoff_2` wrote in the clean checkout (the
partition's at 17:53 and the top's at 18:52 on 2026-12-21), at commit 87d0526, whose scripts are
those of 7ec3b3e, and again at f14847e, whose loading also checks the partition's port nets, with the
same figures. The build folder was set to one of its own::

   make clock-spread FLAT_SIGNOFF=CLEAN/build/signoff BUILD=build/h_flat

where ``CLEAN`` is the clean checkout. It failed at both corners: at the slow corner on port
registers 60.6 ps from the block's mean, and at both on 150 clock nets over 1500 ohm.

.. list-table:: Summary (ps, ohm, fF)
   :header-rows: 1

   * - Corner
     - Registers
     - Mean
     - Furthest register
     - Top port registers, furthest
     - ``cfg_clk`` port registers, furthest
     - Highest net resistance
     - Highest net capacitance
   * - slow
     - 14,946
     - 495.8
     - 60.6
     - 1,293, 60.6
     - 84, 2.8
     - 4,534
     - 41.05
   * - fast
     - 14,946
     - 287.4
     - 30.8
     - 1,293, 30.8
     - 84, 3.9
     - 4,534
     - 41.05

.. list-table:: Arrival by group (ps), with the distance of the group's ends from the block's mean
   :header-rows: 1

   * - Group
     - Registers
     - Slow, min to max
     - Slow, from the mean
     - Fast, min to max
     - Fast, from the mean
   * - top
     - 2,490
     - 435.2 to 494.0 (mean 454.2)
     - -60.6 to -1.8
     - 256.6 to 314.5 (mean 297.5)
     - -30.8 to +27.1
   * - each partition instance
     - 1,557
     - 494.6 to 512.6 (means 502.6 to 505.6)
     - -1.2 to +16.8
     - 277.6 to 291.2 (means 284.1 to 286.6)
     - -9.8 to +3.8
   * - top port registers
     - 1,293
     - 435.2 to 494.0 (mean 454.1)
     - -60.6 to -1.8
     - 256.6 to 314.5 (mean 292.7)
     - -30.8 to +27.1
   * - partition registers on port paths (scan chain ends)
     - 64
     - 499.6 to 507.4
     - +3.7 to +11.6
     - 282.0 to 287.4
     - -5.4 to +0.1
   * - ``cfg_clk``, against its own mean
     - 97
     - 268.6 to 272.8 (mean 269.9)
     - -1.3 to +2.9
     - 148.9 to 155.5 (mean 151.5)
     - -2.6 to +4.0

The partitions hold 12,456 of the 14,946 registers, so they set the mean. At the slow corner their
registers arrive about 50 ps after the top's, and the top's port registers lie 1.8 to 60.6 ps before
the mean. The furthest are the sample registers of the feedback loop::

   60.6 at 435.2  u_dfe.u_loop.sample_data[7]$_DFF_P_/CLK
   60.1 at 435.8  u_dfe.u_loop.sample_data[60]$_DFF_P_/CLK
   60.1 at 435.8  u_dfe.u_loop.sample_data[18]$_DFF_P_/CLK

At the fast corner the order turns: the partitions arrive about 12 ps before the top's registers.
From fast to slow the partitions' registers arrive 220 ps later and the top's 157 ps later, so a
balance of the top against the partitions' Liberty latency holds at one corner only. This is the spread behind
the flat timing misses of the same files (:doc:`flat_timing`). The top's figures agree with the top's
own sign-off of the same run, which reads the partitions as macros: its port skew check gives a mean
of 454.2 ps at SS and 297.4 ps at FF over 1,293 port registers, against 454.2 and 297.5 ps here. It
counts 85 ``cfg_clk`` port registers, where this check finds 84. The one register was not
identified.

The clock nets with the highest total resistance are leaf nets, whose many short branches add up::

   total ohm        fF  path ohm  net
      4534.0      9.16     540.4  clknet_leaf_6__03233_
      4415.2     10.29     447.2  clknet_leaf_5__03233_
      4255.7      7.38     348.5  butterfly_partition/clknet_leaf_27_core_clk (8 instances)

The net with the highest capacitance, ``clknet_1_0_0_core_clk`` (41.05 fF), has 3,865 ohm in all and
3,720 ohm from its driver to its furthest load, and gives 88.4 ps of wire delay at the slow corner.
At 1500 ohm, 150 of the 248 nets are over the bound, and at 1000 ohm 169 are. The bound is on the
total as the check was specified; the driver-to-load figure is reported beside it.

The flow's files of the same layouts
------------------------------------

The same target on the flow's final netlists and parasitics of the clean checkout (named with
``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_PARTITION_NETLIST`` and ``FLAT_PARTITION_SPEF``)
gave a slow-corner mean of 490.6 ps, the top's registers at 406.2 to 494.4 ps (mean 428.5 ps) and
port registers up to 84.4 ps from the mean; at the fast corner 280.9 ps, the top at a mean of
272.3 ps and 29.5 ps. The top's registers arrive about 25 ps earlier in the flow's extraction at
both corners, while the partitions move by less than 3 ps.

The two timers and the two extractions
--------------------------------------

``make clock-compare`` times the top alone, with each partition as its Liberty view
(``TOP_VIEWS``, the partition's views in ``build/butterfly_partition``, equal byte for byte to those
of the clean checkout), in the layout tool and in OpenROAD, each in a session of its own at each
corner on the same netlist, parasitics and ``func`` constraints. It writes the arrival at every pin
of every clock net and compares them: at each register and partition clock pin, and for each net
the wire delay to its slowest load and the delay of the cell that drives it. The run on sign-off's
files (commit 87d0526)::

   make clock-compare FLAT_SIGNOFF=CLEAN/build/signoff BUILD=build/h_flat \
     TOP_VIEWS=build/butterfly_partition/results/asap7/butterfly_partition/base

found the same 154 clock nets and 2,595 clock pins in both timers. OpenROAD's arrivals differ from
the layout tool's by -0.11 to +0.04 ps at the slow corner and -0.05 to +0.04 ps at the fast corner.
No wire differs by more than 0.01 ps and no cell by more than 0.08 ps. The same run on the flow's
top files gave -0.18 to +0.08 ps over both corners.

.. list-table:: Top alone, sign-off's files, the two timers (ps, late arrivals, slow corner)
   :header-rows: 1

   * - Net or pin
     - Layout tool
     - OpenROAD
     - Difference
   * - ``clknet_1_0_0_core_clk`` wire
     - 88.39
     - 88.40
     - +0.01
   * - ``clknet_0_core_clk`` wire
     - 22.76
     - 22.76
     - 0.00
   * - ``clock_htree_root_out`` wire
     - 13.07
     - 13.07
     - 0.00
   * - ``clock_htree_port_out`` wire
     - 12.20
     - 12.20
     - 0.00
   * - ``clkbuf_leaf_1_core_clk`` cell, the largest cell difference
     - 33.45
     - 33.37
     - -0.08
   * - ``u_partition_0/core_clk``, midpoint
     - 355.83
     - 355.83
     - 0.00
   * - ``u_partition_7/core_clk``, midpoint
     - 352.92
     - 352.91
     - -0.01
   * - ``u_partition_0/core_clk``, midpoint, fast corner
     - 201.56
     - 201.52
     - -0.04

The timers therefore agree on these files, and the 25 ps between the flow's and sign-off's views of
the top's tree comes from the parasitics. The same comparison between the layout tool's arrivals on
the flow's files and on sign-off's (``scripts/clock_compare.py`` on the two outputs) puts sign-off's
later by -1.0 to +33.7 ps at the slow corner (mean 25.0 ps) and +2.2 to +31.0 ps at the fast corner.
One net carries most of it:

.. list-table:: Layout tool, flow's against sign-off's parasitics (ps, slow corner)
   :header-rows: 1

   * - Net
     - Wire, flow's
     - Wire, sign-off's
     - Cell, flow's
     - Cell, sign-off's
   * - ``clknet_1_0_0_core_clk``
     - 69.11
     - 88.39
     - 21.31
     - 24.29
   * - ``clock_htree_root_out``
     - 9.80
     - 13.07
     - 35.98
     - 35.15
   * - ``clknet_2_1__f_core_clk``
     - 5.20
     - 5.15
     - 40.79
     - 45.16

Both files give ``clknet_1_0_0_core_clk`` nearly the same totals (3,856 and 3,865 ohm, 38.5 and
41.0 fF), but the flow's splits the wire into 81 resistors of at most 49.4 ohm, while sign-off's has
12, one of them 3,458.5 ohm. Sign-off's top parasitics hold 4,031 resistors over 500 ohm (12 on clock
nets, among them ``cfg_clk``, ``core_clk``, ``clock_htree_port_out`` and ``clock_htree_root_out``),
and the partition's 90; the flow's files hold none. Which of the two is nearer the wire's real delay
was not examined. The delay calculator that each timer uses could not be named from their own
output: neither session sets one, the layout tool's ``report_dcalc`` of a clock gate prints a pi
model and an effective capacitance without a name, and OpenROAD's printed nothing in these sessions.

Bad inputs
----------

``make clock-spread-fault`` runs the unchanged inputs in ``func`` at the slow corner, then each bad
input, which must fail with every message named for it and none that the unchanged inputs give. On
sign-off's files (commit 87d0526, and again at f14847e) the unchanged inputs gave two failures (port registers 60.6 ps
and 150 nets over 1500 ohm), and every bad input failed as required, so the target passed.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - top parasitics with the resistors of ``clock_htree_west_out`` scaled 20 times
     - 151 clock nets over 1500 ohm, the highest ``clock_htree_west_out`` with 22,656 ohm, and port
       registers 86.8 ps from the mean (instances 0, 1, 4 and 5 moved 64 ps later)
   * - ``CLOCK_SPREAD_PORT_PS=10``
     - port registers 60.6 ps from the mean, over 10 ps
   * - ``CLOCK_SPREAD_CFG_PORT_PS=1``
     - ``cfg_clk`` port registers 2.8 ps from their mean, over 1 ps
   * - ``CLOCK_SPREAD_BLOCK_PS=30``
     - a register 60.6 ps from the mean, over 30 ps
   * - ``CLOCK_NET_MAX_OHM=1000``
     - 169 clock nets over 1000 ohm
   * - a top parasitics file that does not exist
     - missing file
   * - top parasitics with ``ohm`` after one resistor of ``clock_htree_west_out``
     - the parasitics do not read (STA-1670)
   * - partition parasitics without the section of ``clknet_0_core_clk``
     - clock net ``clknet_0_core_clk`` not in the file
   * - constraints that hold ``core_clk`` at 0
     - no arrival of ``core_clk`` at ``partition_rst_n[0]$_DFF_P_/CLK``
   * - constraints with ``core_clk`` on the ``bins_valid`` port
     - no registers of ``core_clk`` found

Not checked
-----------

* The check's own stop on a line that it cannot parse was not seen to fail: the only malformed
  resistor tried stops the parasitics reader first. Its stops on a path search at its limit, on no
  port registers, on a clock net with other than one driver and on a load that its resistors do not
  reach were not seen to fail either.
* Only ``func`` is measured. ``capture`` has the same clocks with the clock gates open, and
  ``shift`` runs at 10 ns.
* The arrivals are the layout tool's. Its arrivals agree with OpenROAD's on the top alone, but the
  flat design with parasitics for each instance was not timed in OpenROAD (see :doc:`flat_timing`).
* The typical corner, slew at the clock pins and crosstalk on clock nets are not measured. Coupling
  capacitance is counted as grounded, in the totals too.
* The comparison of the two timers has no bound of its own. Its stops on a missing file and on
  timers that find different nets were seen while the script was written, not by a fault target.
* Registers clocked on the falling edge, macros and clock gates are not in the means, as for the
  port budgets.

Rebuilt clock, Sign-off 3
-------------------------

``make project-checks`` ran the check on the netlists and extraction of the release runs of
:doc:`signoff_3` (the layout of :doc:`top_route_3`, commit 0162cd5), with the plan's bounds, and it
passed at both corners:

.. list-table:: Clock spread of the whole block, ``func`` (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Bound
   * - mean ``core_clk`` arrival, 14,946 registers
     - 330.1
     - 197.3
     -
   * - furthest register from it
     - 35.5
     - 10.9
     - 58.8
   * - furthest of the 1,293 top port registers
     - 35.5
     - 10.9
     - 58.8
   * - ``cfg_clk`` mean from the ``core_clk`` mean
     - 1.6
     - 2.6
     - 58.8
   * - ``cfg_clk`` port registers from their mean
     - 73.4
     - 39.5
     - 117.6

The highest clock net from driver to furthest load is the partition's own first net,
``clknet_0_core_clk``, at 1.25 kohm; the top's highest is ``clock_tap_west_out`` at 1.17 kohm
(bound 1.5 kohm, against 3.7 kohm on the old trunk). The bound applies to the driver-to-load
resistance since commit 1fbe482; the total over all branches is still reported.

``make clock-spread-fault`` passed at commit 5d0d0c7 with eleven bad inputs, among them the west
register trunk's resistors scaled 60 times (port registers 143.2 ps from the block mean, and the net
at 37.3 kohm) and a ``cfg_clk`` mean bound of 0.01 ps. Scaled 20 times, the H-tree arm moved the bins
registers only 50 ps on the rebuilt tree, inside the bound, so the fault input was changed.

``make clock-extraction-compare`` timed the top's clock pins in the layout tool on the flow's
extraction and on sign-off's of the same layout, at the slow corner: a register's arrival differs by
-2.2 to +5.6 ps (mean +3.1 ps), the largest at ``u_error_input.out_data[145]``; the net with the
largest difference is ``clock_htree_root_out``, with 1.9 ps of wire. The plan's bound is 5 ps.
