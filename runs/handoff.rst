Hand-off 1: views for the chip owner
====================================

``make handoff`` at commit b9f3b01 built the folder ``build/handoff`` from the final databases in
the build folder: the partition's of :doc:`partition_route_2` (``6_final.odb`` of 12:00:55 UTC) and
the top's of :doc:`top_route_2` (``6_final.odb`` of 17:46:41 UTC). These are the layouts that
:doc:`signoff_2` signed off. The target copies each level's final database, constraints,
extraction, netlist and GDS into ``build/handoff/work`` first, so a new run of the flow can't change
them midway, and then runs every timing session on the copies, one at a time on 2 threads. It builds
no stage of the flow, so a missing database stops it at the copy. The whole target took 2 min 23 s,
the check included. The targets are in ``handoff.mk``, which this run read after the Makefile
(``make -f Makefile -f handoff.mk handoff``), as an ``include handoff.mk`` at the Makefile's end
does.

The build folder held no whole sign-off run of either level (its top folder held only a layout
export), so the run was given ``HANDOFF_SIGNOFF`` set to the sign-off folder of the clean checkout of
:doc:`signoff_2`. A level's views are made from sign-off's extraction only when sign-off's exported
netlist has the same instances and connections as the final netlist, which held at both levels (the
two writers differ only in the order of a partition instance's pins and in the wires they declare).
Otherwise the flow's extraction serves every corner, and the manifest says so.

Contents
--------

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``gds/dogwood_dfe.gds``, ``gds/butterfly_partition.gds``
     - the flow's final GDS of each level, every pin drawn in metal, the top's with the partition
       merged
   * - LEF
     - ``lef/dogwood_dfe.lef``, ``lef/butterfly_partition.lef``
     - the abstract of each final database, the top's with its power pins on the bump landing areas
   * - Liberty
     - ``lib/LEVEL_slow.lib``, ``_typ``, ``_fast``
     - a timing model of each final database with sign-off's extraction, one corner a session, from
       the layout's constraints without driving cells (``flow/abstract.tcl``, unchanged)
   * - Verilog
     - ``netlist/dogwood_dfe.v``, ``netlist/butterfly_partition.v``
     - the flow's final netlists
   * - SPEF
     - ``spef/LEVEL_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction of each level (``SS.spef`` and ``FF.spef``)
   * - SDC
     - ``sdc/dogwood_dfe_MODE_CORNER.sdc``, nine files
     - the top's constraints of each mode, written from a timing session at each corner
   * - manifest
     - ``manifest.tsv``
     - every file with its level, corner or mode, commit, database and date, the session or script that
       made it and the check that covers it

Sign-off extracts no typical corner, and on this kit its slow and fast files are the same extraction
(byte for byte), so the typical SPEF is the slow file and every timing session reads it, as the
manifest states. The partition's LEF and the top's abstract before its power pins are cut are byte
for byte those that ``make partition-views`` and ``make top-views`` wrote from the same databases.
The Liberty files differ from those views, which the flow writes from its own extraction (below).

Extraction
----------

The first build (commit 5b47f4a) wrote the Liberty files and the constraints' clock arrivals from the
flow's extraction, as the flow's views are, and handed off sign-off's. Flat timing of both netlists
with sign-off's extraction and those constraints then missed hold by 3.71 ps on ``freq_error_data`` at
the fast corner, and the east ports' slack moved by 25 to 35 ps against the same timing with the
flow's extraction. Read by the same timer, sign-off's extraction puts the register nearest the mean
``core_clk`` arrival 26 to 28 ps later than the flow's (late arrival 419.91 against 391.73 ps at the
slow corner, 292.04 against 265.97 ps at the fast corner). Every view is therefore made from the extraction that
is handed off. The top's clock tree path in its Liberty view, at zero input slew and a rising clock,
spans 359.9 to 451.2 ps at the slow corner and 226.9 to 295.2 ps at the fast corner, against 330.1
to 448.6 and 221.6 to 265.6 ps in the flow's views. The partition's moved by about 1.5 ps.

Power pins of the top
---------------------

The abstract writer gives VDD and VSS every shape of the grid, from the M1 rails to the M9 straps
with their vias, about 164,000 lines for VDD and 174,000 for VSS. A chip router would take any of
them as a pin. ``scripts/handoff_lef.py`` replaces both pins with the M9 landing areas under the
bumps: for each bump of the sign-off configuration's feed points, the part of the net's M9 strap that
lies under the 16 um pad. The obstruction, which covers every layer of the block, is unchanged. The
LEF shrank from 338,128 to 12,128 lines.

.. code-block:: text

   handoff-lef: VDD on 25 landing areas of M9, from 5 straps
   handoff-lef: VSS on 20 landing areas of M9, from 4 straps

Constraints for the chip
------------------------

The project's constraints count each port budget from the clock arrival at the top register nearest
the mean arrival (``at_mean_arrival``), which the timer resolves as a ``-reference_pin``. The chip
owner gets the same budgets as numbers against the clock at the block's port, one file for each mode
and corner, since the arrival differs by corner. Each file is written from a session on the final
database at one corner: the project's constraints of the mode are read with the tree built, the
timer writes them out, and ``scripts/handoff_sdc.py`` adds the reference register's arrival to each
budget. Inputs take the late arrival for ``-max`` and the early one for ``-min``, as the timer
launches them, and outputs take the early arrival for ``-max`` and the late one for ``-min``. Buses
are written whole where every bit has the same budget, and the files keep the clocks, the
uncertainties with the 20 ps port offset between the clocks, the case analysis of the mode, the reset
exceptions with their reason, the drivers, loads and derates. None sources a file.

The sessions leave the driving cell off the clock ports, as the Liberty views do, so the arrivals
below count from the port itself. In a trial session at the slow corner with the flow's extraction
and the constraints' ``BUFx2_ASAP7_75t_L`` on the clock port, the register chosen had an arrival of
428.5 ps midway between early and late, 66 ps later than without the driver. Sign-off's mean arrival
in the integration notes also includes that driver.

.. list-table:: Reference registers and their arrival (ps), every mode
   :header-rows: 1

   * - Corner
     - ``core_clk`` register
     - Early, late
     - ``cfg_clk`` register
     - Early, late
   * - slow
     - ``u_dfe.u_update.gradient_q[147]``
     - 357.89, 419.91
     - ``u_axi.response_rdata[22]``
     - 171.70, 199.45
   * - typ
     - ``u_dfe.u_output.error_decisions[5]``
     - 293.62, 338.63
     - ``u_axi.request_wdata[20]``
     - 132.35, 154.29
   * - fast
     - ``u_dfe.u_output.time_error_data[0]``
     - 253.39, 292.04
     - ``u_axi.request_wdata[5]``
     - 110.29, 127.43

Each plain file is read back in a session of its own on the same database, and the slack at every
port is compared with the slack under the project's constraints. Every input times exactly as
before. Every output loses a credit that the timer gives only with a reference pin: the clock path
that the launching register shares with the reference register inside the block is taken out of the
check as reconvergence pessimism. A receiver outside the block shares no clock path inside it, so
the plain files hold the budgets that the chip will see, and sign-off's output checks are looser than
those by the amounts below.

.. list-table:: Slack lost by outputs in the plain files, ``func`` (ps)
   :header-rows: 1

   * - Outputs
     - Slow
     - Typ
     - Fast
   * - ``butterfly_*``, ``symbols_*``, ``time_error_*``
     - 37.69
     - 35.50 (``time_error_data`` 40.31)
     - 31.01 (``time_error_data`` 38.65)
   * - ``s_axi_*``
     - 13.17 to 27.75
     - 10.49 to 21.21
     - 8.86 to 16.53
   * - ``scan_out``
     - 53.78
     - 35.50
     - 31.01

Every port still passes with the plain files. The worst port setup slack is +43.30 ps
(``samples_data[35]``, slow corner), and the worst hold falls from +45.34 to +33.00 ps at the slow
corner and from +20.50 ps (``freq_error_data[214]``) to +11.35 ps (``scan_out[0]``) at the fast
corner. ``capture`` gives the same figures as ``func``, and ``shift`` the same hold.

Check
-----

``make handoff-check`` (``scripts/check_handoff.py``) reads the folder and fails on a missing or
empty view, a manifest that does not list every view once with its commit and origin, pins or
directions that differ between a level's Liberty files, LEF and netlist, SPEF whose design name or
ports differ from the netlist, a top LEF with power shapes on a layer other than M9 or a signal pin
off the block's edges, a GDS whose top cell is wrong or whose top lacks the partition instances that
the netlist has, and an SDC that sources or opens a file, keeps a reference pin or a variable, names
a port that the netlist lacks, or holds the wrong case analysis for its mode. ``make handoff`` ends
with it:

.. code-block:: text

   handoff-check: butterfly_partition: 233 signal pins in netlist/butterfly_partition.v, lef/butterfly_partition.lef, lib/butterfly_partition_slow.lib, lib/butterfly_partition_typ.lib, lib/butterfly_partition_fast.lib
   handoff-check: dogwood_dfe: 1481 signal pins in netlist/dogwood_dfe.v, lef/dogwood_dfe.lef, lib/dogwood_dfe_slow.lib, lib/dogwood_dfe_typ.lib, lib/dogwood_dfe_fast.lib
   handoff-check: build/handoff/gds/dogwood_dfe.gds: 8 instances of butterfly_partition, 198285 instances inside it
   handoff-check: PASS, 28 views in build/handoff

``make handoff-check-fault`` first passes the unchanged folder and then checks eleven copies, each with
one view spoiled, and one plain SDC with the ``bins_data`` budget cut by 10 ps, timed again against
the reference. Each failed with its own finding (2 min 5 s, at the same commit, on the folder built
above):

.. code-block:: text

   missing failed as required: handoff-check: FAIL missing view lib/dogwood_dfe_typ.lib
   liberty failed as required: handoff-check: FAIL butterfly_partition: pins of lib/butterfly_partition_fast.lib differ from netlist/butterfly_partition.v: 1 missing (first ['bins_valid']), 1 extra (first ['bins_valid_spare'])
   lef failed as required: handoff-check: FAIL dogwood_dfe: pins of lef/dogwood_dfe.lef differ from netlist/dogwood_dfe.v: 1 missing (first ['symbols_valid']), 0 extra (first [])
   netlist failed as required: handoff-check: FAIL dogwood_dfe: pins of lef/dogwood_dfe.lef differ from netlist/dogwood_dfe.v: 1 missing (first ['symbols_ready']), 1 extra (first ['symbols_valid'])
   power failed as required: handoff-check: FAIL lef/dogwood_dfe.lef: VDD has shapes on ['M8'], not on M9 alone
   source failed as required: handoff-check: FAIL sdc/dogwood_dfe_func_slow.sdc:1: not plain SDC: source /opt/signoff/sdc.tcl
   case failed as required: handoff-check: FAIL sdc/dogwood_dfe_func_typ.sdc: case analysis {'scan_en': '0', 'test_mode': '1'}, not {'scan_en': '0', 'test_mode': '0'}
   edge failed as required: handoff-check: FAIL lef/dogwood_dfe.lef: 1 signal pins off the block's edges, the first bins_valid
   spef failed as required: handoff-check: FAIL spef/butterfly_partition_typ.spef: design butterfly_partition_old, not butterfly_partition
   gds failed as required: handoff-check: FAIL build/handoff/work/fault/gds/gds/dogwood_dfe.gds: top cells ['butterfly_partition'], not dogwood_dfe
   manifest failed as required: handoff-check: FAIL manifest: sdc/dogwood_dfe_shift_fast.sdc listed 0 times
   timing failed as required: handoff-sdc: FAIL func slow: bins_data[0] setup 376.17 ps with the reference pin, 386.16 ps plain

A GDS without the partition merged in, and a SPEF whose ports differ, were not among the copies.

The top's Liberty against flat timing
-------------------------------------

``make handoff-compare``, at the same commit on the folder above, times the top's Liberty view of
each corner inside a wrapper with the block's ports, and the flat block (both final netlists, each
partition instance with the partition's extraction), both with the plain ``func`` file of the corner
and sign-off's extraction, from which the Liberty was written. The slack at every port is then
compared. Flat timing here reads the same numbers as the Liberty, so the difference is the timing
model's alone.

.. list-table:: Worst port slack (ps), ``func``, flat and Liberty
   :header-rows: 1

   * - Corner
     - Setup, flat
     - Setup, Liberty
     - Hold, flat
     - Hold, Liberty
     - Largest difference at one port
   * - slow
     - +43.30
     - +43.22
     - +33.00
     - +32.91
     - 0.80 (2.41 on ``scan_out``)
   * - typ
     - +152.72
     - +152.48
     - +20.55
     - +20.36
     - 0.63 (2.47 on ``scan_out``)
   * - fast
     - +202.28
     - +202.06
     - +11.35
     - +11.30
     - 0.52 (2.10 on ``scan_out``)

Inputs agree within 0.5 ps and outputs within 0.8 ps, except the scan ports (``scan_in`` 1.4 ps,
``scan_out`` 2.5 ps), whose paths run through the partitions' own Liberty views in the top's session.
The two reset inputs, bounded by ``set_max_delay -ignore_clock_latency``, differ by up to 53.6 ps
(``core_rst_n`` at the fast corner, Liberty optimistic) with more than 1,000 ps of slack.

A first comparison, on a trial folder with the flow's extraction, set the instance's cell derate to 1,
on the view that the Liberty already held the block's on-chip variation. Outputs were then 8.6 to
36.9 ps optimistic (15.2 to 36.9 ps at the slow corner) while inputs still agreed: the view's
clock-to-output arcs are written without the derate, and its setup and hold arcs already hold it.
The comparison above keeps the constraints' derate, and each SDC says that the chip must derate the
block's instance as it derates its own cells.

The project's flat timing (:doc:`flat_timing`, :doc:`top_route_2`) misses at the slow corner by
34.0 ps of setup and 21.4 ps of hold on port paths. In a flat session the constraints choose the
register nearest the mean arrival over the partitions' registers too. A trial session of both
netlists with sign-off's extraction at the slow corner, with the ``func`` constraints and no driver on
the clock ports, chose ``u_partition_3/error_data_q[4]``, whose late arrival of 454.92 ps is 35.0 ps
after that of the top's reference register (419.91 ps). With the hand-off constraints, whose
arrivals are those of the top's registers as sign-off counts them, the same flat netlists pass every
port path in ``func`` at all three corners.

Not checked
-----------

* The GDS files are copies of the flow's; only their top cells and the count of partition instances
  were read. Whether the partition cell in the top's GDS equals ``gds/butterfly_partition.gds`` was
  not compared, and no DRC or LVS ran on the copies.
* The LEF views were read by the timer only. No chip-level router read them, and they carry no
  antenna figures.
* The comparison with flat timing covers ``func`` and port paths only. The partition's Liberty was
  not compared with its own flat netlist here.
* Every session here, the Liberty's, the constraints' and the comparison's, ran in the layout tool's
  timer. Sign-off's timer read none of the views, and the figures above are not sign-off's.
* The typical SPEF is sign-off's slow-corner file, since sign-off extracts no typical corner.
* The register files have a typical view only, so timing through them is an estimate. No port path of
  the top reaches them.
