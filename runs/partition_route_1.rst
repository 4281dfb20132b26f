Partition route 1: clock tree to GDS
====================================

The partition of run :doc:`partition_place_2` (RTL of commit ae2892c, ``GRADIENT_MULTIPLIERS`` =
2), placed again with the same figures, was taken through the clock tree, global and detailed
routing, fill and the GDS with the flow of commit f2d64c2 (``make partition``, 6 threads). No stage
took over 10 s, and the whole flow from synthesis to the views and pictures about 3 minutes.

Clock tree
----------

``core_clk`` has 1,551 registers and 8 clock gates. The tree was built with registers held within
30 ps of each other and clock pin slew aimed at 60 ps, on wires estimated as M5. From
``4_1_cts.log``::

   [INFO CTS-0901]  Latency 176.7 - 196.0 ps, skew 19.3 ps, largest slew at a register 59.7 ps, wire 2922 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 45.6 ps apart, over all ways and edges, derates included.

The tree builder gives each register file clock pin a buffer of its own (``BUFx6f``), fed from the
tree's third level, which the register leaves reach through one or two more buffers and heavier
loads. The register files are therefore clocked about 100 ps before the flops that write them. Three ways of hanging them
on the register tree instead were tried on the same placement, after the register file clock pins
had been taken off the clock net for the tree builder. They were judged after the repair that
follows the tree, not at global route.

.. list-table::
   :header-rows: 1

   * - Register file clock
     - Register file latency (ps)
     - Latest register (ps)
     - Hold buffers
     - Setup WNS (ps)
   * - own buffer from the nearest net above the leaves
     - 252.8
     - 198.1
     - 1,377
     - +26.2
   * - straight on the root buffer's net
     - 84.2
     - 229.2
     - 768
     - +32.8
   * - own buffers behind one branch buffer on the root buffer's net
     - 263.9
     - 198.1
     - 1,536
     - +28.5
   * - branch of the tree builder (kept)
     - 86.6
     - 205.8
     - 891
     - +55.5

A register file clocked later than its flops needs about 50 ps of hold buffering on each of its M4
inputs, and the long branches to the macros at the core edges made every hand-built buffer late.
Hanging the pins straight on the root buffer's net gave the fewest hold buffers, but its six long
wires slowed the whole tree by 30 ps. The tree builder's own branches were kept, and the flow's
clock tree hook only sets the clock wire estimate.

Repair and routing
------------------

After the tree the constraints are read again with ``clock_tree_built`` set, so that port budgets
count from the mean clock arrival, and timing is repaired at the slow and fast corners with a hold
margin of 10 ps. Before that repair 488 endpoints were under the margin: 252 scan inputs, 142 data
inputs, 93 write inputs of the history and error macros, which take the partition input registers'
data directly, and one output. The repair added 891 hold buffers. Global routing repaired again on
its own wires and added 269 hold buffers. From ``5_1_grt.log``::

   [INFO GRT-9038] Overflow of the first routes: 6685 tracks on 1072 gcell edges, 342 edges short of tracks.
   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
   Total           592019        163232           27.57%             0 /  0 /  0

Detailed routing ended with no violation after six iterations, and the antenna check found none
(the kit has no antenna rules). Filler cells fill every row.

The stream-out draws a pin on the pin datatype (251) alone where the router's wire does not reach
it, which was so for 26 of the 233 signal pins at the die edge. A level above connects to the whole
pin of the abstract view, so ``flow/gds_pins.py`` copies every pin shape of the top cell onto drawn
metal (datatype 0). The labels (datatype 2) come from the stream-out.

Results
-------

From ``6_final_summary.txt``, with the final extraction read at each corner::

   setup_wns_slow_ps 56.1
   hold_wns_fast_ps 9.1
   cells 14077
   cell_area_um2 1942.9
   utilization_pct 57.1
   cells_SL 55 (0.4%)

.. list-table:: Before and after the clock tree and routing
   :header-rows: 1

   * - Figure
     - Placement 2
     - Global route
     - Final
   * - Setup WNS, slow corner (ps)
     - +91.8 (ideal clocks)
     - +50.4
     - +56.1
   * - Hold WNS, fast corner (ps)
     - -10.8 (ideal clocks)
     - +10.0
     - +9.1
   * - Placed cells
     - 12,882
     - 14,077
     - 14,077
   * - Standard cell area (um2)
     - 1,835.6
     - 1,942.9
     - 1,942.9
   * - Utilization
     - 55.3%
     - 57.1%
     - 57.1%

The views for the top (LEF with VDD and VSS on the M6 straps, and Liberty at slow, typical and fast,
each corner in a session of its own from constraints without ``set_driving_cell``) are now written
from the final database and its extraction. The slow view gives a clock tree path of 158 to 204 ps,
against the ideal clocks of the views from placement.

The static drop of the flow's own final report (``6_report.log``), 1.31% on VDD and 1.48% on VSS,
is taken at the slow corner with the timer's default activity (29 mW) and is not the sign-off
figure. A trial of the grid with M5 straps at half the pitch brought that estimate at the typical
corner from 1.07% to 0.61%. Sign-off's drop on the workload was 0.22% on the grid as it stands (see
:doc:`partition_signoff_1`), so the grid was kept.

Sign-off read 9.1 ps of hold slack at the fast corner, under the 10 ps margin of the Dogwood-DFE
implementation plan (section Clock tree), because detailed routing takes back about 1 ps of what the
repair on global routes leaves. Run :doc:`partition_route_2` aims the repair 2 ps further.
