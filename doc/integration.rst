Dogwood-DFE integration notes
=============================

Dogwood-DFE is delivered as the top level ``dogwood_dfe``, which holds eight
instances of the hardened partition ``butterfly_partition``. It has one supply
(VDD and VSS), two clocks and two asynchronous resets, and it is fed with power
from bumps on its own M9. Its ports, formats, latencies and registers are
specified in the Dogwood-DFE interface. Its floorplan, clocking and budgets are
derived in the Dogwood-DFE implementation plan.

The block uses every metal layer from M1 to M9. Chip wiring must not cross
it. Port pins lie on the die edges as the Dogwood-DFE requirements place them:
bins and AXI4-Lite on the west, the four east-neighbor buses on the east,
symbols on the north, and clocks, resets and test ports on the south. The LEF
view gives each pin's position.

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
20 ps, either way, at every corner and in every mode. The paths between the
two clocks inside the block are timed as synchronous paths with that offset
added to their uncertainty. A larger offset is not covered by the block's
timing.

In ``shift`` the chip must drive ``cfg_clk`` at the period of ``core_clk``
and in phase with it, which means bypassing its divider. The top's scan chains
hold flops of both clocks and shift correctly only when both clocks have the
same edges.

Port budgets count from the mean clock arrival at the block's registers. The
chip's clock tree must therefore deliver the neighbors' clocks against that
arrival, which the Liberty views give as the block's clock insertion delay.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. They can be
asserted at any time and released in any order. Each is synchronized in its own
domain by two stages and then used synchronously. The clocks must therefore
run while a reset is asserted, or start before it is released, for the
domain's registers to take their reset values. The core domain's internal
reset lasts at least four ``core_clk`` cycles, however short the pulse at the
port.

After ``core_rst_n`` is released, every partition initializes its taps for 32
cycles and then waits for a bins beat with ``bins_block_start``. Beats before
that beat are ignored. The AXI4-Lite slave accepts an access from the first
``cfg_clk`` cycle after the core reset, as that domain sees it, has ended.
After ``cfg_rst_n`` alone, the core domain keeps running on its
configuration. The exact behavior of each reset alone is specified in the
Dogwood-DFE interface (section Clocks and resets).

In ``capture`` and ``shift``, ``test_mode`` bypasses the synchronizers, and
each reset port drives its domain's synchronous reset directly.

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

Chains 0 to 3 belong to the top, and chain 4 + 4p + i is chain i of partition
p. Every flop of the block is on a chain except the reset synchronizers'
stages. The scan flops give only an inverted output, so each flop inverts the
data that it passes on, and a chain with an odd number of flops returns its
input inverted. Chain lengths are recorded with the scan insertion run of each
level in runs/. Every clock gate is open while ``test_mode`` is 1. In
``func`` the test ports must be held at 0. The hand-off holds no test
patterns.

Port timing
-----------

The input and output delays of every port, in every mode, are those of the
Dogwood-DFE implementation plan (section Port budgets), which takes the
functional ones from the requirements. The block's timing assumes a
``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output. The Liberty
views are written without a driving cell, so their arcs start at the port and
the chip adds its own drivers.

Power
-----

Bumps stand on a 50 um area array centered on the die, with 16 um landing pads
on M9. Columns alternate between VDD and VSS, with VDD on both outer columns
within 15 um of the die edges. The planned positions are listed in the
Dogwood-DFE implementation plan (section Bump map), and the grid description
in the hand-off gives those of the final layout. The package's bumps must land
on these pads.

Under each bump column an M9 strap carries its net north. M8 straps run east
and alternate between the rails, and M7 straps carry the supply down to each
partition's M6 pins. All eight partition instances have the same grid.

The block's static drop at its measured peak power is at most 1.40% of
0.70 V from the bumps to the partition pins and 0.75% inside a partition,
15.05 mV in all, which is 18.8 mV at 1.25 times peak power. The analysis feeds
each bump as an ideal source, so the drop in the package and the bumps
themselves comes on top and is the chip's. Current density and dynamic drop
are not analyzed.

Hand-off views
--------------

The views are built by the Makefile from a checkout of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Content
   * - GDS
     - top, partition
     - layout of each level, the top with its partitions merged in
   * - LEF
     - top, partition
     - abstract with outline, pins and obstructions
   * - Liberty
     - top, partition
     - timing model at the slow, fast and typical corners, one file a corner
   * - netlist
     - top, partition
     - Verilog of the final layout, with scan
   * - SPEF
     - top, partition
     - parasitics extracted from the final layout
   * - SDC
     - top, partition
     - constraints of ``func``, ``capture`` and ``shift``
   * - grid description
     - top
     - bump positions and nets, and the straps of each layer
   * - IR maps
     - top, partition
     - static drop of each rail at 1.25 times peak power

The register files are the ASAP7 platform's ``fakeregfile`` abstracts, which
have no layout. In the GDS they are empty cells of their names, and the chip
owner must supply their layout. Their timing rests on a typical-only view
derated by 10% at every corner, and every figure that depends on it is an
estimate.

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
