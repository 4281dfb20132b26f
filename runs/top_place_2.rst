Top placement 2
===============

The top RTL of commit 7148e6e, which registers both ends of every hop across the die and the reset
in each region, was synthesized with the partition as a hardened block and placed with the flow of
commit 53c770a (``make top THREADS=6``, with ``TOP_VIEWS`` naming a saved copy of the partition's
views of :doc:`partition_route_2`). Every functional path meets setup at the slow corner by
30 ps. The paths that still miss start at the test ports, which the flow's constraints leave free.
The trial global route leaves 20 gcells one track over the router's capacity, 12 of them in the
channels.

.. image:: top_place_2.png

Floorplan
---------

The die stays 420.000 by 225.720 um with 11.88 um channels. The core side of the register access
(``u_handshake``, ``u_master``) and the top registers moved east, so the west region keeps the bins
input registers, the reset synchronizers and the AXI4-Lite slave. Each group of the top's own logic
is placed in a fence sized at 50% utilization (``FENCE_UTILIZATION``), found by instance name.

.. list-table::
   :header-rows: 1

   * - Fence
     - Instances
     - Box (um)
     - Cells
   * - axi
     - ``u_axi``
     - 0.270, 220.320 to 19.008, 225.450
     - 248
   * - access
     - ``u_handshake``, ``u_master``
     - 310.608, 105.030 to 325.836, 120.420
     - 684
   * - filter
     - ``u_dfe`` but the symbol registers, ``u_registers``
     - 352.296, 79.110 to 419.688, 146.610
     - 16,606
   * - symbols
     - ``u_dfe.u_output.symbols_*``
     - 406.080, 220.590 to 419.688, 225.450
     - 162

The rest of the west region (to 19.008 um) holds 687 cells and the rest of the east region (from
310.608 um) the 1,420 cells of the error block input and butterfly output registers. The
``samples_*`` and ``time_error_*`` pins are held to the filter's span of the east edge and the
``symbols_*`` pins to the span of the symbols fence on the north edge.

Causes and fixes
----------------

The placers keep every cell that belongs to no region out of all regions. The port buffers and the
repair buffers belong to none, so in placement 1 they stood in the channels and in the halos beside
the regions (436 input buffers between x = 20.7 and 312.0 um, and on one attempt 5,400 repair
buffers in the channels), and each fenced path went out to them and back. Repair also gives a new buffer the region
of its net's driver wherever it stands, and legalization pulled such buffers on the reset net back
across the die. Before each legalization, every added cell now joins the region in which it stands,
a port buffer the region at its pin, and a cell outside its own region leaves it.

Global placement's own buffering adds cells that join no region, so it now leaves the netlist as it
is (``GPL_KEEP_OVERFLOW = 0``). Setup repair runs after ``repair_design`` instead, first with the
test ports held at 0 so that a test path that misses by far does not end the repair early.

Cells without a name of their own join the registers that they feed when these lie in one region,
and otherwise the register that drives them. In placement 1 the nearest named cell decided, so the
read multiplexer and part of the error path were placed in the west region, which gave the -695 ps
path from ``u_registers.decision_amplitude``. The symbol registers take no logic, so the adders
that feed both the error and the symbols stay in the filter.

The shared chain stitching cuts the flops into strips by x, and the first strip held the west region
and the west edge of the east region, so about 30 chain wires crossed the middle channel at every
column boundary. The top's chains now run up the west region, cross the die once at its north end
and then follow strips of the east side: 645, 646, 646 and 646 flops, 428 of them in the west.

With the AXI4-Lite slave beside the middle channel, its 92 crossing wires took the middle channel
with the bins and overflowed it at its west end (58 to 604 congested gcells over three seeds). In
the north-west corner the slave sends the request along the north channel, and the access fence at
the end of the middle channel receives the partitions' responses where they arrive.

Channel demand
--------------

Counts are east-west wires at the column boundaries B0 (west of column 0) to B4 (east of column 3).
The plan follows from the netlist: the bins drop 80 wires at each column, the register bus (50) and
the responses (34 a partition) run between the access fence and the columns, each partition has a
reset wire from the west region, and each outer channel carries 88 butterfly and error block wires a
partition. The measured counts are the guides of the trial global route (``3_place_channels.txt``).

.. list-table::
   :header-rows: 1

   * - Boundary
     - Middle, planned
     - Middle, routed
     - North, planned
     - North, routed
     - South, planned
     - South, routed
   * - B0
     - 330
     - 345
     - 0
     - 67
     - 0
     - 11
   * - B1
     - 366
     - 353
     - 88
     - 162
     - 88
     - 92
   * - B2
     - 352
     - 352
     - 176
     - 247
     - 176
     - 181
   * - B3
     - 338
     - 340
     - 264
     - 329
     - 264
     - 255
   * - B4
     - 322
     - 332
     - 352
     - 402
     - 352
     - 342

The planned counts leave out the 92 crossing wires (53 requests and 39 responses). The router put
about 64 of them in the north channel and the rest in the middle channel. The report counts 650 to
681 free tracks on M2, M4 and M6 in each channel. The router keeps a quarter of them in reserve and
gives about 22 tracks a gcell of 0.57 um, about 460 across a channel, so the middle channel runs at
up to 77% and the north channel at B4 at 87% of that.

From ``3_place_channels.txt``::

    boundary      x_um     nets           south          middle           north
    B0            19.6      448          11/662         345/681          67/662
    B4           310.1     1140         342/662         332/681         402/662

Results
-------

From ``3_place_summary.txt``, with the flow's constraints, which leave ``test_mode`` and
``scan_en`` free::

    setup_wns_ps -155.9
    setup_tns_ps -1102.1
    hold_wns_ps 0.6
    cells 28654
    cell_area_um2 3682.0
    cells_SL 2917 (10.2%)
    congested_gcells 20

The same placement timed with the sign-off constraints of each mode, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - ``func``
     - +30.1
     - +0.6
   * - ``capture``
     - +30.1
     - +0.6
   * - ``shift``
     - +4,610.2
     - +0.6

The worst functional path is the decision loop, ``u_dfe.u_loop.decisions[1]`` (+30.1 ps). In
``capture`` and ``shift`` the timer leaves the registers behind clock gates with a test enable at 1
untimed, so those two rows cover fewer paths than sign-off will.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - RTL, flow
     - ae2892c, 2621282
     - 7148e6e, 53c770a
   * - Setup WNS, flow's constraints (ps)
     - -695.1
     - -155.9
   * - Setup TNS, flow's constraints (ps)
     - -82,540
     - -1,102
   * - Setup WNS, ``func`` (ps)
     - -695.1
     - +30.1
   * - Congested gcells, all
     - 10,917
     - 20
   * - Congested gcells in the channels
     - 8,360 (middle 7,729)
     - 12 (north 8)
   * - Cells, area (um2)
     - 31,450, 3,870
     - 28,654, 3,682
   * - SLVT cells
     - 12.6%
     - 10.2%

The ``func`` figure of placement 1 comes from placing its RTL again with its own flow, which
repeated its summary exactly. The floorplan and scan check (``make top-check``) passed all nine of
its checks, and ``signoff run signoff/dogwood_dfe.toml --early`` on the placed DEF passed its five
checks (lock, placement taps, exceptions, constrained, sdc).

Attempts
--------

These ran on flows between the two commits and were judged at placement. Runs with seeds used
``-random_seed`` 1 to 3 of the placer, because single runs differed by up to 100 ps and by ten
times in congestion.

.. list-table::
   :header-rows: 1

   * - Attempt
     - RTL
     - Setup WNS (ps)
     - Congested gcells
     - Finding
   * - filter and symbols fences, register access east
     - ae2892c
     - -4,210
     - 12,061
     - the error adders alternated between the two fences
   * - added cells join regions, logic joins the registers it feeds, placer's buffering off
     - ae2892c
     - -561
     - 344
     - unsized logic, the filter's loop at -373 ps
   * - setup repair after ``repair_design``
     - ae2892c
     - -242, ``func`` -60
     - 498
     - the rest was register access and reset paths awaiting the RTL
   * - fences at 40, 50 and 60%, three seeds each
     - 7148e6e
     - filter -34 to -1, -11 to 0, -37 to 0
     - 36 to 2,004
     - 50% kept; the crossing and the chains crowded the middle channel
   * - AXI4-Lite slave in the north half of the west region
     - 7148e6e
     - -106, -44
     - 5,004, 4,777
     - its registers sat at the middle channel, and so did the crossing
   * - slave in the north-west corner, three seeds
     - 7148e6e
     - reset paths -92 to -298
     - 27 to 53
     - repair buffers pulled back into the driver's region
   * - access fence, three seeds
     - 7148e6e
     - ``func`` met, -202 to -240 with the test ports
     - 2 to 9
     - this flow, with the partition's earlier views

Remaining
---------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cause
   * - ``test_mode``
     - ``u_dfe.u_output.symbols_valid``, ``time_error_valid``, the region reset registers, the
       stream valids
     - -155.9 to -50
     - the synchronizer bypass in the west region drives the reset that these registers take in
       the east
   * - ``scan_en``
     - ``u_partition_0/scan_en``, ``u_partition_4/scan_en``
     - -95.0
     - half a period of input delay and 360 um to the far columns

Both ports are held constant in every sign-off mode, and the constraints give no way to time them
with the shift period in the flow alone, so these paths stay as they are. The channels still have
12 gcells one track over the router's capacity, 10 of them where the north channel meets the east
region beside the output pins of partition 3. The filter's loop has 30 ps at placement.

Not run: clock tree, routing, sign-off timing, power and IR. The partition views carry the routed
partition's clocks, and the top's clocks are ideal.
