Flat timing
===========

The whole block is timed flat by ``make flat-timing``: the top's final netlist with the partition's
final netlist linked in for each of the eight instances, the top's parasitics, and the partition's
parasitics read once for every instance under its instance path. Each mode (``func``, ``capture``,
``shift``) is timed at the slow and at the fast corner, one corner a session, because a session that
holds both corners mixes their clock latencies. A session takes about 17 s on 2 threads, and the six
take 1 min 40 s.

The constraints are the top's mode files as sign-off reads them, with the clock tree built. They
name ports, clocks and library cells only, never a pin inside the partition, so they apply to the
flat design unchanged. The one addition is the 10% derate of the register files, which have a
typical view only, as the partition's own constraints set it. The libraries are the flow's lists for
the corner (LVT, SLVT and RVT cells and the register file views), without the partition's Liberty
views, since its netlist takes their place.

A session fails on negative setup or hold slack, a missing input file, a link that leaves a module
or cell unread, a count of partition instances other than 8, a loaded net without parasitics, any
warning from the constraints other than the two listed in the make rules, and an unclocked register
or an unconstrained endpoint other than an input port that drives nothing. The target prints a
summary of every session and fails after it if any session failed or an input file was written
while it ran. Reports are in ``build/flat/reports``, one for each mode and corner, with the slack of
paths ending in the top and in each instance, the worst paths across the partitions' edges with and
without the scan chains, and the full worst paths.

Results on the signed-off layouts
---------------------------------

The first run read the layouts that the last sign-off runs judged, as sign-off exported and
extracted them: the top of the run record Top route 1 (netlist and parasitics from its DEF of
13:53, signed off at 13:55 on 2026-12-21) and the partition of the run record Partition route 2
(signed off at 12:28). Copies were kept in ``build/flat/saved`` and named on the command line::

   make flat-timing FLAT_DIR=build/flat/signoff_extraction \
     FLAT_TOP_NETLIST=build/flat/saved/top/final.v FLAT_TOP_SPEF=build/flat/saved/top/SS.spef \
     FLAT_PARTITION_NETLIST=build/flat/saved/partition/final.v FLAT_PARTITION_SPEF=build/flat/saved/partition/SS.spef

It ran at commit 96cf87e and passed. Sign-off writes the same parasitics for both corners, so one
file serves both. No net that reaches a load was left without parasitics. The 80 outputs in the
top and 15 in each instance that drive nothing are unused carry or sum outputs of full adders, and
the top's four address inputs ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` drive nothing.

.. list-table:: Flat slack (ps), signed-off layouts with sign-off's extraction
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Edge setup
     - Edge hold
     - Edge setup without scan
   * - func
     - slow
     - 24.16
     - 0
     - 16.01
     - 0
     - 188.96
     - 46.72
     - 426.57
   * - func
     - fast
     - 232.21
     - 0
     - 3.77
     - 0
     - 342.44
     - 12.10
     - 737.37
   * - capture
     - slow
     - 24.16
     - 0
     - 16.01
     - 0
     - 188.96
     - 46.72
     - 426.57
   * - capture
     - fast
     - 232.21
     - 0
     - 3.77
     - 0
     - 342.44
     - 12.10
     - 737.37
   * - shift
     - slow
     - 4600.96
     - 0
     - 16.01
     - 0
     - 4600.96
     - 46.72
     - 9250.57
   * - shift
     - fast
     - 4754.44
     - 0
     - 3.78
     - 0
     - 4754.44
     - 12.10
     - 9561.37

The worst setup path across a partition's edge is a scan path (``u_partition_2`` chain end to
``scan_out[14]``, and ``scan_in[22]`` into ``u_partition_4`` at the fast corner). Without the chains
it is the register bus request into ``u_partition_0/request_answer_q`` from
``u_master.reg_req_target[2]``, with 426.6 ps at the slow corner. The worst hold paths across an
edge are the partition resets and the bins, at the fast corner::

   partition_rst_n[0]$_DFF_P_/QN          u_partition_0/rst_q$_DFF_P_/D            12.10
   partition_rst_n[4]$_DFF_P_/QN          u_partition_4/rst_q$_DFF_P_/D            14.89
   u_bins_input.out_data[26]$_DFF_P_/QN   u_partition_0/bins_data_q[26]$_DFF_P_/D  14.97
   u_bins_input.out_data[37]$_DFF_P_/QN   u_partition_0/bins_data_q[37]$_DFF_P_/D  15.45

Comparison with each level alone
--------------------------------

The level figures are those of the same sign-off runs (``report.json``, items ``setup`` and
``hold`` of ``func``). The flat figures are of paths ending in that level. All eight instances agree
within 0.03 ps.

.. list-table:: Slack (ps), flat against each level alone
   :header-rows: 1

   * - Level, check
     - Alone
     - Flat
     - Worst path
   * - top, setup, slow
     - 24.22
     - 24.16
     - ``u_dfe.u_update.tap_q[54]`` to ``u_dfe.u_loop.decisions[1]``, both
   * - top, hold, slow
     - 15.91
     - 16.01
     - ``u_dfe.u_output.error_decisions[11]`` to ``u_dfe.u_update.gradient_i[5]/SI``, both
   * - top, setup, fast
     - 229.09
     - 232.21
     - alone ``time_error_data[20]`` output, flat ``samples_data[5]`` input
   * - top, hold, fast
     - -1.31
     - 3.77
     - ``freq_error_data[317]`` to ``u_error_input.out_data[317]``, both
   * - partition, setup, slow
     - 69.92
     - 68.35
     - alone ``u_butterfly.bins_tap_q[11]`` to ``reduced_product_q[108]``, flat
       ``u_update_gradient.reduced_product_q[155]`` to ``delta_shift_q[65]``
   * - partition, hold, slow
     - 21.50
     - 21.51
     - ``u_butterfly.bins_read_q[8]`` to ``u_update_gradient.delta_shift_q[30]/SI``, both
   * - partition, hold, fast
     - 10.83
     - 10.82
     - the same path

Inside the partition the flat view costs 1.6 ps of setup and no hold, so the partition's margins
hold where it stands. The top's paths between its own registers agree within 0.1 ps. The port paths
move by about 5 ps, because the port budgets count from the register nearest the mean clock arrival,
and in the flat view that mean is taken over the partitions' registers too. At the fast corner the
flat view picks ``u_dfe.u_output.time_error_data[13]/CLK`` (288.2 ps), against
``u_master.response_rdata[19]/CLK`` (283.1 ps) for the top alone, so input hold gains 5.1 ps and
input setup loses as much. The top's 1.3 ps hold miss on ``freq_error_data[317]`` and ``[183]`` is
therefore a miss against the top's own registers, and it passes by 3.8 ps against the mean of the
whole block. The sign-off figure stands as it is listed.

Flow parasitics and Top route 2
-------------------------------

Without settings, the target reads the flow's own final netlists and parasitics. Its run at 15:53
(commit 96cf87e) read the partition of 12:00 and the top netlist of 15:50, which is the layout of
:doc:`top_route_2` (flow of commit 0f63636, made again later with every cell at the same place). It
failed at the slow corner in every mode and passed at the fast corner:

.. list-table:: Flat slack (ps), flow's files, Top route 2
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Inside a partition, setup and hold
   * - slow
     - -33.98
     - -166.85
     - -21.41
     - -834.84
     - 59.34, 22.17
   * - fast
     - 197.02
     - 0
     - 1.53
     - 0
     - 347.10 or more, 11.03

The setup misses are the samples inputs (``samples_data[35]`` to ``u_dfe.u_loop.sample_data[35]``,
-34.0 ps), and the hold misses are outputs (``time_error_data[42]``, -21.4 ps, and the symbols). The
register nearest the mean arrival is now ``u_bins_input.out_data[311]/CLK`` at 526 ps, while the
output register's clock arrives at 393 ps, so the port registers are clocked about 130 ps before
the register that the budgets count from. The miss stands in ``signoff/pending`` as ``flat_timing``, and the
diagnosis is in :doc:`top_route_2`.

The flow's extraction of the partition reads 9 ps worse setup than sign-off's (59.34 ps inside
every instance, against 68.36 ps), and about the same hold. A pass on the flow's files is therefore
the stricter one on setup.

Sign-off's files of one run
---------------------------

With ``FLAT_SIGNOFF`` set to the output folder of the sign-off runs, the target reads what sign-off
wrote for each level: ``NAME/layout/final.v`` of both levels, ``NAME/parasitics/SS.spef`` in the slow
sessions and ``NAME/parasitics/FF.spef`` in the fast ones. Without it the flow's final files are read
as before, and ``FLAT_TOP_SPEF_SLOW``, ``FLAT_TOP_SPEF_FAST``, ``FLAT_PARTITION_SPEF_SLOW`` and
``FLAT_PARTITION_SPEF_FAST`` name a file for each corner one by one. After both levels' sign-off
runs, ``make signoff`` is to call::

   make flat-timing FLAT_SIGNOFF=build/signoff
   make clock-spread FLAT_SIGNOFF=build/signoff

The rest is not read from sign-off's folder, because what it holds besides the netlists and
parasitics are the command's own working copies. The cell views are the kit's Liberty files of the flow's lists for the corner (LVT, SLVT and RVT), where
sign-off times with copies of the sequential files of its own making, so that a clock gate whose
enable is held is timed. The register files' views are the project's run-time copies in
``build/macros``, which differ from the platform's only in the internal power. The abstracts are the
kit's and the platform's LEF files, which only the link needs, and the constraints are the committed
mode files, which sign-off also reads from the project. Sign-off's extraction has one set of rules on
ASAP7, and its ``SS.spef`` and ``FF.spef`` are the same file byte for byte, so the corners differ
only in the cells.

The run on the files of :doc:`signoff_2` (the clean checkout's sign-off folder, partition written at
17:53 and top at 18:52 on 2026-12-21) was made at commit 87d0526, whose scripts are those of
7ec3b3e, and again at f14847e with the same figures, in a build folder of its own::

   make flat-timing FLAT_SIGNOFF=CLEAN/build/signoff BUILD=build/h_flat FLAT_DIR=build/h_flat/flat_signoff

where ``CLEAN`` is the clean checkout. It failed at the slow corner in every mode, on port paths of
the top, and passed at the fast corner. No loaded net was without parasitics.

.. list-table:: Flat slack (ps), sign-off's files of Sign-off 2
   :header-rows: 1

   * - Corner
     - Setup WNS (TNS)
     - Hold WNS (TNS)
     - Inside a partition, setup and hold
     - Partition edges, setup and hold
   * - slow (``func`` and ``capture``)
     - -4.87 (-13.21)
     - -15.17 (-425.42)
     - 68.37, 21.53
     - 176.76, 44.57
   * - fast (``func`` and ``capture``)
     - 191.18 (0)
     - 9.40 (0)
     - 362.82, 10.82
     - 340.82, 13.20
   * - slow, ``shift``
     - 4584.13 (0)
     - -15.17 (-425.42)
     - 4636.34, 21.53
     - 4588.76, 44.57
   * - fast, ``shift``
     - 4737.76 (0)
     - 9.40 (0)
     - 4774.82, 10.82
     - 4752.82, 13.20

The setup misses are four sample inputs into the feedback loop, and the hold misses are outputs::

   samples_data[35] (input)  u_dfe.u_loop.sample_data[35]$_DFF_P_/D                    -4.87
   samples_data[23] (input)  u_dfe.u_loop.sample_data[23]$_DFF_P_/D                    -4.34
   u_butterfly_output.out_data[186]$_DFF_P_/QN      scan_out[0] (output)               -15.17
   u_dfe.u_output.time_error_data[42]$_DFF_P_/QN    time_error_data[42] (output)       -14.16
   u_dfe.u_output.symbols_data[7]$_DFF_P_/QN        symbols_data[7] (output)           -11.10

The budgets count from ``u_partition_7/error_data_q[0]$_DFF_P_/CLK``, the register nearest the mean
of the whole block (495.8 ps at the slow corner). The top's port registers lie 1.8 to 60.6 ps before
that mean, and the sample registers are the earliest, as :doc:`clock_spread` shows. On the flow's
files of the same layouts (the project checks of :doc:`signoff_2`) the miss was -33.98 ps setup and
-21.41 ps hold. Sign-off's extraction puts the top's registers about 25 ps later than the flow's,
nearer the partitions, so it narrows the miss but does not close it. The layout tool and OpenROAD
agree within 0.2 ps on the top's clock arrivals from either file, so the difference lies in the
parasitics, not in the timer (:doc:`clock_spread`). The top's own sign-off of the
same layout passes (+27.9 ps setup, +11.6 ps hold), because it counts from the mean of the top's
registers alone.

The bad partition parasitics of ``make flat-timing-fault`` dropped the section of the first net in
the file. In sign-off's file that is a port net (``bins_block_start``, and ``butterfly_block_start``
among nets driven from inside), and the run without it found no net without parasitics, because the
top's parasitics annotate the same flat net. The check missed a partition port net without
parasitics. Since commit f14847e the loading reads the partition's file and fails when a partition
port that reaches a pin inside has no section of its own, and the fault target has two bad files:
the first net with a driver inside and no port dropped, and the first port net dropped. Its run at
f14847e on sign-off's files passed, with six bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - the partition's parasitics without the first net driven inside and without a port
     - 8 nets without parasitics, the first driven by ``u_partition_0/u_butterfly.data_out_q[0]``
   * - the partition's parasitics without the first port net
     - 1 port nets of ``butterfly_partition`` without parasitics, the first ``bins_block_start``
   * - the partition's netlist with its module renamed
     - the top does not link (ORD-2013)
   * - a top parasitics file that does not exist
     - missing file
   * - the ``func`` constraints with a false path to ``u_partition_0/u_missing/D``
     - constraints, pin not found
   * - ``core_clk`` at 900 ps
     - setup slack -280.87 ps

The flow's files of the same layouts also pass the port net check, with the figures above
(-33.98 ps setup and -21.41 ps hold in ``func`` at the slow corner).

Bad inputs
----------

``make flat-timing-fault`` first times the unchanged inputs in ``func`` at the slow corner, and then
five bad inputs, each of which must fail with a message that the unchanged run does not give. Its
run at 15:58 (commit 96cf87e) passed, with the top of 15:50 as the unchanged input, which itself
failed on setup and hold as above.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - the partition's parasitics with the section of one net removed
     - 8 nets without parasitics, the first driven by ``u_partition_0/u_butterfly.data_out_q[0]``
   * - the partition's netlist with its module renamed
     - the top does not link (``u_partition_0`` has no master)
   * - a top parasitics file that does not exist
     - missing file
   * - the ``func`` constraints with a false path to ``u_partition_0/u_missing/D``
     - constraints, pin not found
   * - ``core_clk`` at 900 ps
     - setup slack -310.0 ps

Not checked
-----------

* Only the layout tool ran the script. OpenROAD 26Q2 fails it, because the script's query finds no
  partition instance in OpenROAD's hierarchical link, which OpenROAD marks as in development. In a
  session of its own on the same files, OpenROAD's reading of the partition's parasitics under each
  instance left 988 drivers without parasitics and 872 with part of them. OpenSTA alone was not
  tried.
* The typical corner, slew, capacitance and fanout limits, pulse width, minimum period and clock
  skew are not reported here. ``make clock-spread`` reports the spread of the clock arrivals in
  ``func`` (:doc:`clock_spread`). Couplings are counted as grounded capacitance, and crosstalk is not
  timed.
* The check for empty boxes after a link that succeeds was not seen to fail, because every missing
  module or cell that was tried stops the link itself.
* Sign-off times registers behind a clock gate whose enable is held at 1 from a copy of the cell
  Liberty. The flat run reads the kit's Liberty. ``check_setup`` found no unclocked register in any
  mode, and ``capture`` gives the same figures as ``func``, but the gated clock arcs were not
  compared with sign-off's one by one.
* The port budgets of the flat run count from the mean arrival over every register of the block, as
  explained above, and not over the top's own registers as the top's sign-off does.
* ``make signoff`` with ``FLAT_SIGNOFF`` was not run. The target was run on the clean checkout's
  sign-off folder by name, as shown above.
* The port net check looks at the first instance only, since one file serves all eight.

Rebuilt clock, Sign-off 3
-------------------------

``make signoff`` now runs flat timing on the netlists and per-corner parasitics of the two sign-off
runs (``FLAT_SIGNOFF``). On the files of :doc:`signoff_3` (the layout of :doc:`top_route_3`) it passed
in every mode at both corners:

.. list-table:: Flat slack (ps), sign-off's netlists and extraction
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Edge setup
     - Edge hold
   * - func, capture
     - slow
     - +14.58
     - +18.69
     - +205.43
     - +90.99
   * - func, capture
     - fast
     - +221.85
     - +10.82
     - +367.28
     - +30.88
   * - shift
     - slow
     - +4,617.43
     - +18.69
     - +4,617.43
     - +90.99
   * - shift
     - fast
     - +4,779.28
     - +10.82
     - +4,779.28
     - +30.88

Every TNS is 0 and no loaded net was left without parasitics. The worst setup path is the filter's
loop, ``u_dfe.u_update.tap_q`` to ``u_dfe.u_loop.decisions``, inside the top, as in the top's own
sign-off (+14.6 ps). The miss of Top route 2 on the port paths is gone, because the top's port
registers now lie within 35.5 ps of the whole block's mean clock arrival (run record Clock spread).
