Top route 2
===========

The placed top of the RTL of commit 7148e6e was taken again through the floorplan, placement, clock
tree, routing and GDS with the partition views of :doc:`partition_route_2`, on the flow of commit
0f63636 (``make top-final THREADS=8``). Three misses of :doc:`top_route_1` were its cause: static IR
drop over the top's share on both rails, a hold miss of 1.3 ps at the fast corner, and port register
skew of 66 ps against 58.8 ps. The sign-off command ran as ``--only slack,electrical,clocks`` and
``--only ir,power``, each with its own output folder. Both pass, but for the pending rows of those
misses, which then left the list.

Power grid
----------

The IR analysis of Top route 1 showed two parts of the drop. The M8 straps, 1.6 um every 10 um for
the pair, carried the current from the M9 straps east and west, and the 44 um to the middle of
partition columns 0 and 2 cost about 9 mV. Sign-off also feeds each partition's current into the
middle of every one of its M6 pins, and the nearest M7 pair stood 5.5 um away along a 0.288 um
strap, which cost about 7 mV more. Both were mended in ``flow/dogwood_dfe/pdn.tcl``:

* M8 straps of 2 um, the layer's largest width, at a 6 um pitch for the pair, with the 1 um spacing
  that the rules ask of wires that wide. A first try at 0.5 um spacing failed the router's check on
  every strap (Metal Spacing, M8).
* M7 pairs at one seventh of the column pitch (10.761 um), so that one pair is centered over each
  partition and the middle of every partition pin lies next to a via stack.

A trial of the new grid on the routed database of Top route 1 (the grid torn up and built again, and
sign-off's IR script run on it) read 1.97% on VDD and 1.21% on VSS. The remaining VDD peak lay at the
four clock balance buffers in the middle channel, which the H-tree below removed.

.. list-table:: Static drop, sign-off, share 1.40%
   :header-rows: 1

   * - Rail
     - Top route 1
     - Top route 2
   * - VDD
     - 2.37% (16.6 mV)
     - 1.31% (9.18 mV)
   * - VSS
     - 2.55% (17.8 mV)
     - 1.36% (9.50 mV)

Power reads 143.12 mW. The maps at 1.25 times that power are in :doc:`ir_maps`.

Clock tree
----------

The plan's H-tree now drives the partitions. The partition clock pins leave ``core_clk`` before the
tree builder runs (``clock_tree_pre.tcl``), so that it builds the register tree alone, and after it
``clock_htree.tcl`` places a buffer at the port, a root in the middle of the middle channel, one arm
buffer halfway between columns 0 and 1 and one between columns 2 and 3, and a leaf buffer over each
column that feeds the clock pins of its top and bottom partition. The eight pins arrive within
0.4 ps of each other at both corners. The partitions' flops are then balanced against the mean of the
top's ``core_clk`` registers, counting the internal latency of the partition's timing view at the
pin's slew, by buffers chosen by trial ahead of the H-tree.

The tree builder reached the west region, with the bins input registers, about 110 ps before the east
region. At a skew bound of 30 ps its own reserve for routing (42 ps) took up the whole bound, so the
top now has its own bound of 60 ps, with no change at the partition. ``clock_port_balance.tcl`` finds
the subtrees whose registers all arrive early at both corners and puts buffers ahead of them until
the port registers lie nearest their mean.

From ``4_cts_port_balance.txt`` and ``4_cts_htree.txt`` (placement estimates)::

   1284 port registers, worst from the mean: slow 89.5 ps of 506.8, fast 80.4 ps of 284.9
   added BUFx2_ASAP7_75t_L ahead of clkbuf_2_0_0_core_clk: slow 35.3 ps of 535.9, fast 37.6 ps of 298.0
   registers minus partition flops before balance: slow 138.2 ps, fast 94.4 ps
   slow: registers 538.0 ps, partition flops 553.9 ps
   fast: registers 302.7 ps, partition flops 287.0 ps

The repair after the tree aims 20 ps past the hold limit (12 ps in Top route 1).

Results
-------

.. list-table:: Sign-off, ``--only slack,electrical,clocks`` (ps)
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

Every TNS is 0. The worst setup path runs from the feedback filter's tap register to its decision
register; the worst hold path runs from the bins input registers into partition 0. Port register skew
reads 39.8 ps at the slow corner, 25.3 ps at the typical and 40.8 ps at the fast one (limit 58.8 ps),
with 0 of 1,293 port registers over. Electrical checks pass, 19 of 19. The detailed route ends with 0
violations.

Flat timing (:doc:`flat_timing`) fails on this layout at the slow corner: setup -34.0 ps on the
``samples_data`` inputs and hold -21.4 ps on the ``time_error_data`` and ``symbols_data`` outputs.
Both are port paths, whose budgets count from the mean clock arrival over every register of the
block, the partitions' flops included. In the layout tool's timing of the extracted layout that mean
lies about 130 ps after the clock of the east output registers at the slow corner, because the
partitions' flops and the west region's registers, which the port balance delayed, stand later there
than the placement estimates of the balance had them. The fast corner passes (setup +197.0 ps, hold +1.5 ps).
The miss stands in ``signoff/pending`` as ``flat_timing``.

Runs that were not kept
-----------------------

Eight more runs from the clock tree on (a day's runs 7 to 14) tried to close flat timing and the
top's own sign-off together. None did, and the flow went back to commit 0f63636.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - balance on global routes priced by the extraction rules (within 8 ps of the extracted tree in
       the layout tool)
     - the tree builder, with the same prices, spread the east port registers over 89 ps; port skew
       estimated at 54 ps
   * - the tree builder on placement prices, balance on extraction prices, repeaters at most 100 um
       apart
     - flat timing passes (setup +56.5 ps, hold +7.3 ps), sign-off hold -3.5 ps on one endpoint
       (``u_partition_7/reg_rsp_valid`` to ``u_master.bus_valid``)
   * - the same with a hold margin of 35 ps
     - flat passes (+36.0, +11.0 ps), sign-off hold -11.4 ps on the same endpoint
   * - clock wires on M5 to M7 at twice the width and spacing
     - tree skew 231 ps, flat hold -64.4 ps
   * - ``repair_clock_nets -max_wire_length 60`` after the tree
     - port registers 240 ps from their mean
   * - clock wire delays doubled on late edges during repair
     - flat hold -31.3 ps on the AXI and bins inputs

The endpoint that failed sign-off's hold is clocked through ``clknet_2_0_0_core_clk``, a branching
trunk of 3.78 kohm and 40 fF. Its extraction is the same in the flow and in sign-off (743 and 754 ohm
on the next net, 3,769 and 3,776 ohm on this one), but sign-off's timing reads the capture clock
30 ps later at the fast corner (335.6 ps against 305.1 ps). The layout tool's timing and sign-off's
part on long resistive clock wires, and the balance and repair that the flow makes are only as good
as the first. Routing the trunks on wider metal is the next step.

Not run
-------

DRC, LVS and the rest of a whole sign-off ran in the sign-off of ``make signoff`` from a clean
checkout, recorded in :doc:`signoff_2`.
