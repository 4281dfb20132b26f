Top placement 1
===============

The top RTL of commit ae2892c was synthesized with the partition as a hardened block (its slow
view from :doc:`partition_place_2`) and placed with the flow of commit 2621282 (``make top``). Placement finished, but setup misses by 695 ps and the middle
channel is overfull.

.. image:: top_place_1.png

Outline
-------

Synthesis gave 19,455 cells of the top's own (2,657 um2), 92% of that area in the east region, with the clock met by 8 ps by the estimate.
The die is 420.000 by 225.720 um: the partitions of 63.450 by 95.040 um stand in two rows of four
with 11.88 um channels between them and to the north and south edges, and the regions take the
rest of the width. The west region ends at 20.68 um and the east region starts at 312.28 um.
The 9 bump columns stand at 10, 60, ... 410 um, with VDD on both outer ones.

The die width is found from the regions' cell areas at a utilization of 0.3. Two attempts came
before:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Die width (um)
     - Setup WNS (ps)
     - Congested tiles
   * - region utilization 0.5
     - 320
     - -1,161
     - 11,632
   * - region utilization 0.3, width rounded to an odd count of pitches
     - 370
     - -994
     - 11,308
   * - region utilization 0.3, width rounded to an even count (this run)
     - 420
     - -695
     - 10,917

The 370 um die had 8 bump columns, with VSS on the east one. The outline script now rounds the
count of pitches up to an even number, which gives an odd count of columns.

Results
-------

From ``3_place_summary.txt``::

    setup_wns_ps -695.1
    setup_tns_ps -82540.4
    hold_wns_ps -9.7
    hold_tns_ps -113.7
    cells 31450
    cell_area_um2 3870.0
    utilization_pct 55.2
    cells_SL 3960 (12.6%)
    congested_gcells 10917

The floorplan and scan check (``scripts/check_floorplan.py --level top``) passed all eight of its
checks. The top's own four chains hold 619, 620, 619 and 620 flops.

Paths for the RTL
-----------------

All are setup at the slow corner with ideal clocks, after detailed placement.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cause
   * - ``u_registers.decision_amplitude[*]``
     - ``u_dfe.u_output.time_error_data[*]``
     - -695
     - the error A d - y and its saturation in one stage, in the east region
   * - ``u_axi.request_word[*]`` (cfg_clk)
     - ``u_master.response_rdata[*]``
     - -585
     - the request decode feeds the read multiplexer of the east region's registers and taps without a register, across the die and back
   * - ``test_mode``
     - ``u_dfe.u_update.tap_q[*]``, ``u_dfe.u_loop.decisions[*]``, ``u_butterfly_output.out_valid``
     - -172
     - the reset bypass in ``u_reset`` (west) drives the synchronous resets of the east region without a register on the way

The reset path from ``core_rst_n`` meets with 571 ps. The ``test_mode`` paths exist only in the
flow's constraints, which leave the test ports free; sign-off's modes hold ``test_mode`` constant.

Congestion
----------

The trial global route leaves 8% of the die over its capacity, worst (616%) at 21.7, 119.7 um,
where the middle channel leaves the west region. The middle channel carries the 322 bins wires,
the 50 wires of the register request and the eight partitions' 34-bit responses, about 650
east-west wires at its west end, on the horizontal layers M2, M4 and M6 of an 11.88 um channel.
The router reports about 520 tracks there after its reserve. M7, the only layer over the
partitions, runs north-south and can't relieve it. The outer channels and the east region are
crowded too, but less.

Not run: clock tree, routing, sign-off timing, power and IR. The partition views carry ideal
clocks, so every figure here is an estimate from placement.
