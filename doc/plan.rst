Dogwood-DFE implementation plan
===============================

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization
coherent receiver in ASAP7 at 850 MHz. A frequency-domain 2x2 butterfly with
block-LMS taps removes the slow linear channel, and a time-domain 2x2
decision-feedback filter removes the remaining post-cursor interference. The
butterfly is split by bin over eight copies of one hardened partition, which
the top level places in two rows of four beside its own control, feedback
filter and port registers. Ports, formats, latencies and registers are
specified in the Dogwood-DFE interface. This plan fixes how the design is
built, clocked, tested, floorplanned and powered.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Instances
     - Planned cells
     - Cell setting of the sign-off limits
   * - partition
     - ``butterfly_partition``
     - 8
     - 28,000
     - 56,000
   * - top, own cells only
     - ``dogwood_dfe``
     - 1
     - 18,000
     - 36,000

With the partitions, the block has about 242,000 placed cells and 48 SRAM
macros. Partition p (``partition_id`` = p) owns bin slot p of every beat. It
stands in column p mod 4, counted from the west, in the top row for p = 0 to 3
and in the bottom row for p = 4 to 7. Partitions p and p + 4 face each other
across the middle channel.

The size parameter ``GRADIENT_MULTIPLIERS`` in ``dogwood_pkg`` (1 or 2) sets the
number of gradient complex multipliers in each partition and with it the update
interval of 4 or 2 blocks. It is set after the first synthesis to the value
that brings the partition nearest 28,000 cells. It is a package constant and is
never overridden as a parameter.

Both levels use the ASAP7 7.5-track cells, LVT by default. SLVT cells are
allowed on critical paths, up to 25% of a level's cells. Partitions route on
M1 to M6 and the top's signals on M1 to M7.

The clocks are ``core_clk`` and ``cfg_clk``. The modes are ``func``,
``capture`` and ``shift``. Every partition port and register is in the
``core_clk`` domain. The partition has no testbench of its own. It is tested
where it stands, by the top's testbench, and its power is that of the top's
workload run. Clock gates are reached only through the ``clock_gate`` wrapper,
reset synchronizers only through ``reset_sync``, and each register file only
through its BIST wrapper.

Data flow
---------

A block is 256 bins of an overlap-save FFT at two samples per symbol. It
arrives at the west edge as 32 beats of eight bins. Partition p receives bin
8s + p in beat s and keeps the 32 bins of each block that are its own. In each
beat it computes Yx = Hxx Xx + Hxy Xy and Yy = Hyx Xx + Hyy Xy for its bin from
the taps of the active set, and the top gathers the eight results into one
beat of ``butterfly_data`` at the east edge.

The east neighbor runs the IFFT and phase recovery and returns two
symbol-spaced samples per polarization each cycle. The top's feedback filter
slices them into QPSK decisions, forms the time-domain error, which goes back
east, and sends the equalized symbols north. The neighbor returns the FFT of
that error as the error block, which the top passes to the partitions for the
butterfly tap update. The AXI4-Lite slave at the west edge reaches the
partitions' registers over a broadcast register bus.

Every partition boundary is registered on both sides. No path passes through
a partition, and every top-level hop has a whole cycle.

Pipeline
~~~~~~~~

A beat at the ``bins_*`` ports in cycle t is captured by the edge that ends
cycle t, and each stage below ends in the register named. The eighth register
drives ``butterfly_*`` in cycle t + 8. The requirement allows 9 cycles, and the
spare cycle is kept for the multiplier in case placement needs it.

.. list-table:: Bins to butterfly output
   :header-rows: 1

   * - Stage
     - Logic ahead of the register
     - Register
     - Place
   * - 1
     - input buffers
     - bins input register
     - top, west region
   * - 2
     - wire along the middle channel
     - partition input register, bin slot counter
     - partition, south edge
   * - 3
     - tap address
     - address register inside the tap macros
     - partition
   * - 4
     - macro read, active-set select, rounding of the taps to 10 bits
     - tap register
     - partition, between the tap pairs
   * - 5
     - partial products of all four products of each output, compressed
     - carry-save register
     - partition
   * - 6
     - carry-propagate add, rounding, saturation to 11 bits
     - result register
     - partition
   * - 7
     - wire to the north edge
     - partition output register
     - partition, north edge
   * - 8
     - wire along the outer channel
     - butterfly output register
     - top, east region

The bins ride along stages 3 and 4 in plain registers to meet their taps in
stage 5. The bins of a selected block are written to the history macro from
the partition input register.

.. list-table:: Other paths
   :header-rows: 1

   * - Path
     - Stages
   * - error block to the error memory write
     - east input register (top), partition input register (north edge),
       write into the error macro
   * - samples to time-domain error and symbols
     - sample register at the east edge, decision register, output registers
       of the error at the east edge and of the symbols at the north end of
       the east region
   * - sample beat to the feedback taps that include its update
     - the three stages above, gradient register, feedback tap register

These stages give the latencies of the Dogwood-DFE interface (section
Latency), which the testbench checks.

Decision-feedback filter
~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle carries symbols n and n + 1 of both polarizations. The decision for
symbol n is sliced from z[n] minus the contributions of decisions n - 1, n - 2
and n - 3, all of which are registers. The decisions for n + 1 are sliced in
parallel for all 16 combinations of the two polarizations' decisions on n and
selected by them. The loop from the decision registers back to themselves is
therefore one adder tree, a slice and a 16-to-1 select, and it has the whole
cycle because the samples are registered at the east edge first.

The soft value of n + 1 is recomputed in the next stage. That stage must
use the taps that the decision stage used, which are carried along in a
register, because a tap update can land at the edge between the two stages.
The tap update takes the error one stage later and is not part of the loop.

Memories and the update
-----------------------

Each partition holds six ``fakeregfile`` macros of the ASAP7 platform, 48 in
the block. The platform's models of these macros have the wrong ports, and the
project writes its own model of each.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Contents
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - tap set A, low (Hxx, Hxy) and high (Hyx, Hyy) word halves
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - tap set B, same layout
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - input spectrum of up to four selected blocks
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - error spectrum of up to two selected blocks

The sizes are those of the platform's LEF views. Every signal pin of these
macros is on the left edge on M4, and so are their supply rails. The macros
have a single timing view, at the typical corner, which is derated by 10% at
every corner. Read data follows the read clock by 218 ps in that view, and
setup and hold are 50 ps on every input. Figures that depend on macro timing
are therefore estimates.

Each macro sits behind a wrapper with a BIST collar, which puts a multiplexer
on every input and a comparator on the read data. One March controller in
each partition tests its six macros in parallel.

Update timing
~~~~~~~~~~~~~

The update rules are those of the Dogwood-DFE interface (section Tap update).
The figures below take continuous beats and the largest round trip,
``ERROR_OFFSET`` = 128 cycles, and count time from the start of block n at the
bins port. Block n's error block has fully arrived 128 + 40 = 168 cycles after
that start, which is 5.25 blocks. The first pass starts with block n + 6.

.. list-table::
   :header-rows: 1

   * - ``GRADIENT_MULTIPLIERS``
     - 1
     - 2
   * - selected blocks
     - n, n + 4, n + 8, ...
     - n, n + 2, n + 4, ...
   * - passes of block n's update
     - blocks n + 6 to n + 9
     - blocks n + 6 and n + 7
   * - swap, and release of its slots
     - start of block n + 10
     - start of block n + 8
   * - history slot held
     - 10 blocks
     - 8 blocks
   * - history slots busy at most
     - 3 of 4
     - 4 of 4
   * - error slots busy at most
     - 2 of 2
     - 2 of 2

With one multiplier the selection at block n + 8 finds the slots of n and
n + 4 still held, and at most three are busy. With two multipliers the
selection at block n + 8 needs the slot that block n's swap releases at the
start of that same block. The release must therefore be visible to the
selection in the same cycle. If it comes one cycle later, every fifth selection
is skipped and the update interval becomes 2.5 blocks.

Clocks
------

``core_clk`` runs at 850 MHz (1.176 ns). ``cfg_clk`` runs at 425 MHz
(2.352 ns). It is divided from the source of ``core_clk`` outside the block and
arrives on its own port, so the constraints define it as a generated clock of
``core_clk`` divided by 2 on the ``cfg_clk`` port, and every rising edge of
``cfg_clk`` coincides with one of ``core_clk``. Setup uncertainty is 35 ps and
hold uncertainty 8 ps.

Only the AXI4-Lite slave and its side of the control crossing use
``cfg_clk``. The crossing between the clocks is timed as a synchronous path and
has no synchronizer. A path from ``cfg_clk`` to ``core_clk`` has one
``core_clk`` period, and so does the worst path from ``core_clk`` to
``cfg_clk``. The Dogwood-DFE integration notes (section Clock ports) allow
the two clock ports an offset of up to 20 ps, and paths between the clocks
carry that much more uncertainty in both directions (55 ps for setup and 28 ps
for hold). Requests and responses cross
as level handshakes with a sequence tag, as the Dogwood-DFE interface states
(section Control crossing). Because the crossing is timed, the clock tree
balances the ``cfg_clk`` tree against the ``core_clk`` tree.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``cfg_clk``
   * - ``func``
     - 0
     - 0
     - 1.176 ns
     - 2.352 ns
   * - ``capture``
     - 1
     - 0
     - 1.176 ns
     - 2.352 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns, in phase with ``core_clk``

In ``shift`` both clocks run at 10 ns and in phase. The top's chains hold
flops of both domains, and at half rate the ``cfg_clk`` flops would shift once
for every two shifts of their neighbors, which breaks every mixed chain. At
20 ns those flops would also shift at 50 MHz, below the required 100 MHz.
The constraints therefore define ``cfg_clk`` in ``shift`` as ``core_clk``
divided by 1. This is tighter than the 20 ns that the sign-off limits allow for
``cfg_clk`` in that mode.

Clock gates are ICG cells behind the ``clock_gate`` wrapper. Their test enable
is ``test_mode``, which opens every gate in ``capture`` and ``shift``.

Clock tree
~~~~~~~~~~

Each partition's clock pin is at the middle of its south edge, and all eight
face the middle channel. The top's clock enters at the middle of the south
edge, climbs the middle vertical channel to the die center and feeds an H-tree
along the middle channel. Its two taps stand between columns 0 and 1 and
between columns 2 and 3, at x = 113.9 um and 306.1 um. Each tap feeds the four
partition pins of the two columns beside it, which lie 48.0 um away along the
channel and 6 um across it. Every partition pin thus has the same wire length
from the root. The top's own registers are balanced to the partitions'
insertion delay as their Liberty views give it.

Inside a partition the register files' clock pins are clocked from the same
tree as the flops that drive them, which keeps the hold buffers at their inputs
few. The partition closes hold with 10 ps of margin, because hold inside a
block can read a few ps worse in flat timing of the hierarchy than in the
block's own run.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes
through a two-stage ``reset_sync`` in its own domain, which asserts the
domain's reset at once and releases it on that domain's clock. Behind the
synchronizer the reset is used synchronously, because no ASAP7 scan flop has
an asynchronous reset. The core domain's reset is stretched to at least four
``core_clk`` cycles, so that the ``cfg_clk`` domain sees every core reset and
can hold the AXI ready outputs low.

The top synchronizes and stretches the core reset once. Each partition
receives it at its reset port as a synchronous input, registered on entry like
every other partition input. What a reset of one domain alone does at the
ports is specified in the Dogwood-DFE interface (section Clocks and resets).

In ``capture`` and ``shift``, ``test_mode`` bypasses the synchronizers. The
reset ports then drive their domains' resets directly, under the tester's
control.

Scan
----

Every flop except the reset synchronizers' stages is a scan flop on a chain.
Synthesis maps flops to ``DFFHQN`` cells, and the flow replaces them with
``SDFH`` cells after the floorplan. These give only QN, and each flop inverts
the data that it passes on. The synchronizers' flops have an asynchronous
reset and no scan twin, and they stay off the chains. A chain never ends on a
synchronizer's first stage.

There are 36 chains. The top has chains 0 to 3, and chain 4 + 4p + i is chain i
of partition p. Each level stitches its own chains by location after its first
global placement, with lengths equal within one flop. The partition's
``scan_in`` and ``scan_out`` ports connect straight to the top's ports, with no
flop between. The chain lengths are recorded with the scan insertion run in
runs/. A scan shift simulation of the final netlists flushes every chain.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline is its core, with no margin. It is sized from the
synthesized netlist::

   A      = (cell area + macro area) / 0.52
   width  = sqrt(A / 1.5)
   height = 1.5 x width

The width is rounded to whole sites (0.054 um) and the height to an even
number of rows (0.27 um), which makes the top and bottom rails one net. The
figures below are planned for
28,000 cells at a planning average of 0.145 um2 a cell. The measured outline
is recorded with the first partition layout in runs/.

.. list-table:: Planned partition outline
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area, 28,000 x 0.145 um2
     - 4,060 um2
   * - macro area, 5 x 234.1 + 280.9 um2
     - 1,451 um2
   * - A at 52%
     - 10,599 um2
   * - width, 1,557 sites
     - 84.08 um
   * - height, 468 rows
     - 126.36 um
   * - utilization after rounding
     - 51.9%

Scan flops, hold buffers, the clock tree and timing repair are added after the
outline is fixed, and they raise the placed utilization, which each run
records.

Tap set A stands against the west edge, mirrored (MY) so that its pins face
east, and tap set B against the east edge in R0 with its pins facing west. The
butterfly datapath, the 2:1 set select and the multipliers lie between them.
Above tap set A stands the history macro and above tap set B the error macro,
by the update datapath. Each column is stacked from the south as low half,
high half, then history or error, with 2.16 um between macros, and is centered
vertically (93.9 um on the west, 88.3 um on the east). Macros stand flush with
the partition edge to leave no short row behind them, where well taps would
be missing.

Each macro's pin side keeps a soft keep-out for the hold buffers that its M4
inputs need. It is sized for five buffers (``BUFx2``, 0.0729 um2) on each
signal input at half density, which is 3.73 um beside a 64x64 macro
(142 inputs) and 3.13 um beside the 128x64 macro (144 inputs).

Pins for bins, the register bus, reset and scan are on the south edge, on M5.
Pins for the butterfly output and the error block are on the north edge. The
clock pin is on M5 at the middle of the south edge.

Top
~~~

The partitions stand in two rows of four. The top row is placed R0 and the
bottom row MX. The south edges of both rows, with the bins, register bus,
reset, scan and clock pins, face the middle channel. The north edges face the
outer channels, and the top row's butterfly and error buses use the north
channel and the bottom row's the south channel. This splits the 880 east-edge
bits between two routes. Every channel is 12 um wide, including the channels
between a partition row and the north or south die edge.

The die width is 50 um times a whole number N plus 20 um, so that the bump
array, centered on the die, has an odd number of columns with VDD on both
outer ones, each 10 um from its die edge. N is the smallest whole number for
which the west and east regions are each at least 15 um wide. That width holds
the top's 18,000 cells (about 2,610 um2) at 60% density over the die height.
The die height is two partition heights plus three 12 um channels.

.. list-table:: Planned die
   :header-rows: 1

   * - Quantity
     - Value
   * - partition array width, 4 x 84.08 + 3 x 12
     - 372.3 um
   * - die width, N = 8
     - 420 um
   * - west and east regions, each
     - 23.8 um
   * - die height, 2 x 126.36 + 3 x 12
     - 288.7 um
   * - partition columns, west edges at x
     - 23.8, 119.9, 216.0, 312.1 um
   * - column pitch
     - 96.08 um
   * - bottom row, middle channel, top row, in y
     - 12.0 to 138.4, 138.4 to 150.4, 150.4 to 276.7 um

With the partition array centered, the middle vertical channel and the clock
entry lie at x = 210 um. The die stays 420 um wide for partitions up to about
32,000 cells at the planning average, where the regions shrink to 15 um. A
larger partition makes N = 9 and the die 470 um.

The west region holds the bins input registers, the AXI4-Lite slave, the
control crossing and the register bus. The east region holds the east-edge
registers and the feedback filter, with the symbol output registers at its
north end. On the east edge the top row's butterfly and error pins lie to the
north, the bottom row's to the south, and the samples and time-domain error
pins between them. M7 is the only signal layer that crosses a partition.
M8 and M9 carry power only.

Power grid and IR drop
----------------------

Bump map
~~~~~~~~

Bumps stand on a 50 um area array centered on the die, as 16 um square landing
pads on M9. Columns alternate between VDD and VSS.

.. list-table:: Planned bump array (die 420 x 288.7 um)
   :header-rows: 1

   * - Quantity
     - Value
   * - columns, x
     - 10, 60, 110, ... 410 um (9 columns)
   * - VDD columns
     - 10, 110, 210, 310, 410 um
   * - VSS columns
     - 60, 160, 260, 360 um
   * - rows, y
     - 19.4, 69.4, 119.4, 169.4, 219.4, 269.4 um (6 rows)
   * - bumps
     - 30 VDD, 24 VSS

Grid
~~~~

M9 straps run north under every bump column and carry its net. M8 straps run
east and alternate between VDD and VSS. M7 straps run north over the
partitions and carry vias down to the partitions' M6 pins. The top's own
regions and channels have the same lower grid as a partition.

A partition's grid is M1 and M2 rails along the rows, M5 straps running north
across them and over the macros, where they meet the macros' M4 rails, and M6
straps running east, which are the partition's supply pins. One partition
layout, with this grid, serves all eight instances unchanged.

IR budget
~~~~~~~~~

The requirement allows 19 mV of static drop on each rail at 1.25 times the
power of the peak workload. Static drop scales with current, and at the
measured power the drop may therefore be 19 / 1.25 = 15.2 mV. Sign-off reads
power at the typical corner, 0.70 V, which makes the budget 15.2 / 700 = 2.17%
of the supply. The drops of the two levels add, and the budget is split
between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share of 0.70 V
     - Drop at measured power
   * - top
     - bumps to partition M6 pins
     - 1.40%
     - 9.80 mV
   * - partition
     - M6 pins to cells
     - 0.75%
     - 5.25 mV
   * - sum
     -
     - 2.15%
     - 15.05 mV, 18.8 mV at 1.25 times

The top's IR run feeds each bump at the M9 straps under its pad. The
partition's run feeds it at its M6 pins.

Each register file adds the requirement's estimate, 2.0 mW for a 64x64 and
2.6 mW for the 128x64, 12.6 mW a partition. The platform's Liberty for these
macros also gives 1.345 pJ on each clock edge, about 2.29 mW a clock pin at
850 MHz, which would count their power twice. The flow and sign-off therefore
read a run-time copy of that Liberty with its internal power set to zero. Power
comes from the testbench's workload run, which is the peak workload of
full-rate random QPSK with the butterfly and feedback tap updates enabled. The
IR maps for hand-off are the drop of that run scaled by 1.25.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. Every input
is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 5 fF. Minimum delays
are 0 at every port.

.. list-table:: Top, functional modes
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside
     - Left inside, after 35 ps uncertainty
   * - bins in
     - ``core_clk``
     - input 530 ps
     - 611 ps
   * - butterfly out
     - ``core_clk``
     - output 590 ps
     - 551 ps
   * - error block in
     - ``core_clk``
     - input 590 ps
     - 551 ps
   * - samples in
     - ``core_clk``
     - input 765 ps
     - 376 ps
   * - time-domain error out
     - ``core_clk``
     - output 765 ps
     - 376 ps
   * - symbols out
     - ``core_clk``
     - output 470 ps
     - 671 ps
   * - AXI4-Lite
     - ``cfg_clk``
     - 50%, 1,176 ps, each way
     - 1,141 ps
   * - scan and test ports
     - ``core_clk``
     - 50%, 588 ps, each way
     - 553 ps

In ``shift`` every port has 50% of the 10 ns period outside.

Each partition port is one end of a hop between a top register and a
partition register, which has one cycle. The wire across the top's channels,
up to about 350 um from the west or east region to the farthest column, takes
the larger part. The partition therefore gives 60% of the period (706 ps) to
the outside at every input and output, and keeps 1,176 - 706 - 35 = 435 ps
for the path between its pin and its register. The same 60% covers the scan
and test ports, which reach the top's ports through wire alone. Flat timing of
the hierarchy checks each whole hop.

Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Mitigation
   * - The feedback loop closes in one cycle right behind the 765 ps samples
       input.
     - Samples are registered at the east edge first. The loop is register to
       register through one adder tree, a slice and a 16-to-1 select, placed
       beside the sample registers.
   * - Each bin's four 10x10 complex multiplies crowd around the tap reads.
     - Tap pairs on two sides, all four products of an output compressed in
       one tree, and SLVT only on those paths, within 25% of all cells.
   * - 880 bits cross the east edge and fan out to eight partitions, where M7
       competes with the grid's vias.
     - The two outer channels share the east buses. M7 keeps tracks between
       the power via columns, and the channel map is read at global route.
   * - The west end of the middle channel carries the bins (322 wires), the
       register bus request (50) and the responses. With eight separate
       responses (272) that is about 640 wires, against about 770 horizontal
       tracks on M2, M4 and M6 in 12 um, before the grid takes its share.
     - The responses are ORed pairwise in each column and then from column to
       column in the channel, so that 34 wires reach the west region. The
       channel map is read at global route.
   * - Bin-to-butterfly latency must not exceed 9 cycles.
     - Planned at 8 with the stage table above, which the testbench checks.
   * - Balancing the east registers to the partitions' insertion delay uses
       up the 376 ps left for the time-domain error output.
     - Open until the clock tree is built. The time-domain error output
       registers will be clocked from an early branch with a stated latency
       limit.
   * - Each register file input needs up to five hold buffers, about 700 for
       a macro and 4,300 for a partition, which is 15% beyond the planned
       cells.
     - Pin-side keep-outs, and macro clock pins on the register tree. The
       cell count is read after routing.
   * - The VSS columns nearest the die edges stand 60 um from them. Each
       edge strip is fed from one side over 60 um, where the interior is fed
       from two sides over 50 um each. Its drop is about 1.44 times the
       interior's.
     - The top's IR map at 1.25 times peak power shows the edge strips, and
       the M8 straps are widened there if they exceed the top's share.
   * - IR drop over the whole die.
     - Wide M8 and M9 straps from the bump map, and one source set for each
       bump in sign-off from the first layout.
   * - The register files have a typical-only timing view.
     - Their delays are derated by 10% at every corner, and the figures that
       depend on them are marked as estimates.
