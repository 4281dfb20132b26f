Dogwood-DFE integration notes
=============================

Dogwood-DFE is delivered as the top level ``dogwood_dfe``, which holds eight
instances of the hardened partition ``butterfly_partition``. It has one supply
(VDD and VSS), two clocks and two asynchronous resets, and it is fed with power
from bumps on its own M9. Its ports, formats, latencies and registers are
specified in the Dogwood-DFE interface. Its floorplan, clocking and budgets are
derived in the Dogwood-DFE implementation plan.

The die is 420 x 225.72 um. The block uses every metal layer from M1 to M9,
and chip wiring must not cross it. Port pins lie on the die edges as the
Dogwood-DFE requirements place them: bins and AXI4-Lite on the west, the four
east-neighbor buses on the east, symbols on the north, and clocks, resets and
test ports on the south. On the east edge the ``samples_*`` and
``time_error_*`` pins lie in the middle, beside the feedback filter, and the
``symbols_*`` pins lie at the east end of the north edge. The LEF view gives
each pin's position.

Clock ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func`` and ``capture``
     - ``shift``
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
   * - ``cfg_clk``
     - 425 MHz (2.352 ns), divided by 2 from the source of ``core_clk``
     - 100 MHz (10 ns), in phase with ``core_clk``

Every rising edge of ``cfg_clk`` must coincide with a rising edge of
``core_clk``. The two edges may be offset at the block's ports by at most
20 ps, either way, at every corner and in every mode. The block's constraints
add that offset to the uncertainty of every path between the two clocks in
both directions (55 ps for setup and 28 ps for hold), and those paths are
timed as synchronous paths. A larger offset is not covered by the block's
timing.

In ``shift`` the chip must drive ``cfg_clk`` at the period of ``core_clk``
and in phase with it, which means bypassing its divider. The top's scan chains
hold flops of both clocks and shift correctly only when both clocks have the
same edges.

``core_clk`` enters at the south edge, at x = 164.8 um, the foot of the
middle vertical channel between the partition columns.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. They can be
asserted at any time and released in any order. Each is synchronized in its own
domain by two stages and then used synchronously. The clocks must therefore
run while a reset is asserted, or start before it is released, for the
domain's registers to take their reset values.

The core reset acts at once and is held for three ``core_clk`` cycles after
the synchronizer releases it. Each region of the top and each partition then
takes it through registers of its own, so the core domain's reset lasts at
least four ``core_clk`` cycles, however short the pulse at the port. The
sequence seen at the ports is as follows.

.. list-table:: Core reset
   :header-rows: 1

   * - Event
     - Behavior
   * - ``core_rst_n`` falls
     - every stream valid output is low from the next ``core_clk`` edge, and
       the AXI ready outputs fall once the ``cfg_clk`` domain sees the reset
   * - ``core_rst_n`` rises
     - the top's logic leaves reset after the synchronizer and the
       stretch, and each partition two cycles after the top's east modules
   * - tap initialization
     - each partition initializes its taps for 32 cycles, then waits for a
       bins beat with ``bins_block_start``, and ignores the beats before it
   * - AXI4-Lite
     - an access is accepted from the first ``cfg_clk`` cycle after the core
       reset, as that domain sees it, has ended

After ``cfg_rst_n`` alone, the core domain keeps running on its
configuration. The exact behavior of each reset alone is specified in the
Dogwood-DFE interface (section Clocks and resets).

In ``capture`` and ``shift``, ``test_mode`` bypasses the synchronizers, and
each reset port drives its domain's synchronous reset directly.

Register access
---------------

The AXI4-Lite slave handles one access at a time. Every hop of an access
across the die is registered at both ends, which sets the latency below. It is
counted in ``cfg_clk`` cycles from the cycle in which the slave accepts the
address to the cycle in which the response is taken, with RREADY held high.
The figures come from a run of the testbench's ``readback`` test on the RTL,
with a read of a top register added for the measurement.

.. list-table::
   :header-rows: 1

   * - Access
     - Read latency (``cfg_clk`` cycles)
   * - top register
     - 4
   * - partition register
     - 6

A ``TAP`` read of the active set also waits for its bin slot, as the
Dogwood-DFE interface states (section Tap readback). Write latency has not
been measured.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``test_mode``
     - 1
     - 0 in ``func``, 1 in ``capture`` and ``shift``
   * - ``scan_en``
     - 1
     - 1 in ``shift`` only
   * - ``scan_in``
     - 36
     - chain inputs
   * - ``scan_out``
     - 36
     - chain outputs, with no function in ``func``

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 1.176 ns and 2.352 ns
   * - ``capture``
     - 1
     - 0
     - 1.176 ns and 2.352 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns, in phase

Chains 0 to 3 belong to the top, and chain 4 + 4p + i is chain i of partition
p. Every flop of the block is on a chain except the reset synchronizers'
stages. The top's chains hold 645, 646, 646 and 646 flops, and each
partition's chains 387, 388, 388 and 388, as placed. The scan flops give only
an inverted output, so each flop inverts the data that it passes on, and a
chain with an odd number of flops returns its input inverted. Every clock gate
is open while ``test_mode`` is 1. In ``func`` the test ports must be held at
0. The hand-off holds no test patterns. A scan shift simulation of the final
netlists flushes every chain of both levels (``make scan-shift``), and all 36
follow their input at these lengths (run record Scan shift).

Port timing
-----------

The input and output delays of every port, in every mode, are those of the
Dogwood-DFE implementation plan (section Port budgets), which takes the
functional ones from the requirements. The block's timing assumes a
``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output. The Liberty
views are written without a driving cell, so their arcs start at the port and
the chip adds its own drivers.

Port budgets count from the mean clock arrival at the block's port registers.
The chip's clock tree must therefore deliver the neighbors' clocks against that
arrival, which lies later than the clock port by the block's clock insertion
delay. Sign-off reads that mean arrival of ``core_clk`` at 454.2 ps at the slow
corner, 354.2 ps at the typical and 297.4 ps at the fast one, and of ``cfg_clk``
at 270.0, 193.7 and 151.4 ps (Top route 2). Inside the block, an H-tree brings
``core_clk`` to the eight partition pins within 0.4 ps of each other, and the
partitions' flops are balanced against the top's registers.

Power
-----

Bumps stand on a 50 um area array centered on the die, with 16 um landing pads
on M9. Columns alternate between VDD and VSS, with VDD on both outer columns
10 um from the die edges.

.. list-table:: Bump array
   :header-rows: 1

   * - Quantity
     - Value
   * - VDD columns, x
     - 10, 110, 210, 310, 410 um
   * - VSS columns, x
     - 60, 160, 260, 360 um
   * - rows, y
     - 12.86, 62.86, 112.86, 162.86, 212.86 um
   * - bumps
     - 25 VDD, 20 VSS

The package's bumps must land on these pads. Under each bump column an M9
strap, 4 um wide, carries its net north. M8 straps, 2 um wide at a 6 um pitch
for the pair, run east and alternate between the rails. M7 pairs, 0.544 um
wide at a 10.761 um pitch with one pair centered over each partition, carry the
supply down to each partition's M6 pins. The top's own regions have the
partition's lower grid (M1 and M2 rails, M5 and M6 straps). All eight partition
instances have the same grid. The grid is written by ``flow/dogwood_dfe/pdn.tcl``
from these figures, and the bump positions and nets are the feed points of
``signoff/dogwood_dfe.toml`` (table power.sources).

Sign-off measured a static drop of 1.31% on VDD and 1.36% on VSS from the bumps
to the partition pins (Top route 2) and 0.221% and 0.213% inside a partition
(Partition route 2). At 1.25 times peak power that is 13.4 mV on VDD and
13.8 mV on VSS in all, against 19 mV (run record IR maps).

The block's static drop at its measured peak power is at most 1.40% of
0.70 V from the bumps to the partition pins and 0.75% inside a partition,
15.05 mV in all, which is 18.8 mV at 1.25 times peak power. The analysis feeds
each bump as an ideal source, so the drop in the package and the bumps
themselves comes on top and is the chip's. Current density and dynamic drop
are not analyzed.

Hand-off views
--------------

Every view is built by the Makefile from a checkout of the repository
(``make partition``, ``make top``, and ``make ir-maps`` after ``make signoff``).

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - from the final routed database, with every pin drawn in metal
     - final routed layout with the partitions' GDS merged in and every pin
       drawn in metal
   * - LEF
     - abstract with outline, pins, VDD and VSS on the M6 straps and
       obstructions, from the final database
     - abstract from the final database, in the same way
   * - Liberty
     - slow, typical and fast, one file a corner, each from the final
       database and its extraction in a session of its own, with propagated
       clocks and no driving cell
     - the same, from the top's final database
   * - netlist
     - Verilog of the final layout, with scan
     - Verilog of the final layout, with scan and the partitions as instances
   * - SPEF
     - extracted from the final layout
     - extracted from the final layout, the partitions as blocks
   * - SDC
     - ``func``, ``capture`` and ``shift``
     - ``func``, ``capture`` and ``shift``
   * - grid description
     -
     - bump positions and nets, and the straps of each layer, in the section
       Power above
   * - IR maps
     - static drop at 1.25 times peak power, a PNG map and a gridded CSV a
       rail (run record IR maps)
     - the same

The partition's Liberty views give a clock tree path of 132 to 187 ps at the
slow corner, 96 to 134 ps at the typical corner and 75 to 104 ps at the fast
corner (run record Partition route 2).

The register files are the ASAP7 platform's ``fakeregfile`` abstracts, which
have no layout. In the GDS they are empty cells of their names, and the chip
owner must supply their layout. Their timing rests on a typical-only view
derated by 10% at every corner, and their power on the requirement's
estimates, so every figure that depends on them is an estimate.

Open items
----------

Flat timing of the whole block misses at the slow corner on port paths of the
top (run record Top route 2), and the partition's mutant bar is met only with
the partition's own bench. The README lists every open item with its figure.

Sign-off
--------

The README states whether each level is signed off, with each target against
its measured result. Sign-off of a level covers the checks of the project's
sign-off command, with the scan shift simulation, the four-state simulation
after reset and the flat timing of the hierarchy. The following are outside
it:

* the package, the bumps and power analysis beyond the static drop above
* crosstalk in timing
* antenna rules, which ASAP7 does not have
* test pattern generation and fault coverage

DRC on ASAP7 is judged against a stock block of the kit, and allows no class of
error beyond those that such a block shows.
