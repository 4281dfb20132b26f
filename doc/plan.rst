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
built, clocked, tested, floorplanned and powered. A measured figure names, in
parentheses, the title of the run record that made it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Instances
     - Planned cells
     - Cells, synthesized
     - Cells, placed
   * - partition
     - ``butterfly_partition``
     - 8
     - 28,000
     - 11,740 (Partition placement 2)
     - 14,172 after routing (Partition route 2)
   * - top, own cells only
     - ``dogwood_dfe``
     - 1
     - 18,000
     - 19,455 for the RTL of Top placement 1
     - 28,654 before the clock tree (Top placement 2)

The sign-off settings plan 28,000 cells for the partition and 36,000 for the
top's own cells, and the sign-off command allows a synthesized netlist of up
to 1.5 times the planned cells (54,000 at the top). Placed cells have no bar. At the top's placement the block has about 142,000 placed
cells (8 x 14,172 + 28,654) and 48 SRAM macros, against the requirements'
estimate of about 242,000. The top's count includes its port and repair
buffers and will grow with its clock tree and hold repair.

Partition p (``partition_id`` = p) owns bin slot p of every beat. It stands
in column p mod 4, counted from the west, in the top row for p = 0 to 3 and in
the bottom row for p = 4 to 7. Partitions p and p + 4 face each other across
the middle channel.

Size parameter
~~~~~~~~~~~~~~

The size parameter ``GRADIENT_MULTIPLIERS`` in ``dogwood_pkg`` sets the number
of gradient complex multipliers in each partition, and with it the update
interval of 4 or 2 blocks. It is a package constant and is never overridden as
a parameter. It is set to 2. The first synthesis of the partition at full
size gave 10,001 cells with one multiplier and 11,752 with two (Partition
synthesis 1). Both lie far under the planned 28,000, and two is the nearer. The
requirements accept 1 or 2.

The requirements' estimate of about 28,000 cells a partition and 242,000 for
the block came before the RTL. The frozen RTL synthesizes to 11,734 cells a
partition, and scan, the clock tree and repair bring it to 14,172 placed cells
(Sign-off 2). The gradient multipliers and the carry-save tree map to fewer,
larger ASAP7 cells than the estimate assumed, and the register files are
macros, not cells. No logic was added or removed for size. The planned size
is therefore the frozen netlist's: 14,200 placed cells a partition, and about
33,400 placed cells at the top (19,817 synthesized), which makes about 147,000
placed cells for the whole block with its 48 register files. The top's count
by kind is in the run record Top route 3.

Cells and layers
~~~~~~~~~~~~~~~~

Both levels use the ASAP7 7.5-track cells, LVT by default. SLVT cells are
allowed on critical paths, up to 25% of a level's cells. The routed partition
has 0.4% SLVT cells (Partition route 1) and the placed top 10.2%
(Top placement 2). Partitions route on M1 to M6 and the top's signals on M1 to M7.

The clocks are ``core_clk`` and ``cfg_clk``. The modes are ``func``,
``capture`` and ``shift``. Every partition port and register is in the
``core_clk`` domain.

The partition is verified at its own ports by ``partition_tb``, which is the
bench of the partition's sign-off, and the top's testbench runs every partition
in place for the top's sign-off. A release counts only a level's own bench for
mutants and coverage. From the top's ports a partition never sees a reset of
one cycle, a broadcast with a target other than 0, 8,192 swaps within the
bench's time or a register bus held in capture mode, and the top's bench alone
caught 24 of the 30 mutants drawn over all modules where 26 are needed. The
partition's own bench catches 29 of 30, and 19 of 20 in control logic
(Partition mutants, fourth run). Its first run, ``workload``, replays the top's
workload vector set as partition 0 sees it behind the top's input registers:
full-rate random QPSK bins, the neighbor's error blocks and the broadcast writes
that enable every tap update. It checks the butterfly outputs against the set's
expected stream as well as the bench's own reference. The partition's power
comes from this run, so it is the power of the peak workload without the top's
reset, configuration and readback, which fill about two thirds of the top's
workload run: 20.15 mW at the typical corner, against 16.81 mW in the top's
run. The top counts each partition copy with this power.

Clock gates are reached only through the ``clock_gate`` wrapper,
reset synchronizers only through ``reset_sync``, and each register file only
through its BIST wrapper.

Synthesis keeps every register with its name and polarity, and keeps equal
registers apart. The top places copies of one value at different ends of the
die (the reset registers of its regions and partitions, and the time-domain
error and symbol valids), and a merged copy would cross the die again.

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
butterfly tap update. The AXI4-Lite slave at the west edge reaches the top's
registers and, over a broadcast register bus, the partitions' registers.

Every partition boundary is registered on both sides, and so is every hop of
the top across the die. No path passes through a partition, and every
top-level hop has a whole cycle, with at most a reset or enable gate between
its two registers.

Pipeline
~~~~~~~~

A beat at the ``bins_*`` ports in cycle t is captured by the edge that ends
cycle t, and each stage below ends in the register named. The eighth register
drives ``butterfly_*`` in cycle t + 8. The requirement allows 9 cycles, and the
spare cycle is kept for the multiplier in case placement needs it. The
workload run measures 8 cycles (Partition route 2).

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
the partition input register. The worst setup path of the routed partition is
the partial-product stage (``u_butterfly.reduced_product_q``), with +69.9 ps
at the slow corner (Partition route 2).

.. list-table:: Other paths
   :header-rows: 1

   * - Path
     - Stages
   * - error block to the error memory write
     - east input register (top), partition input register (north edge),
       write into the error macro
   * - samples to time-domain error and symbols
     - sample register at the east edge, decision register, output registers
       of the error beside the samples and of the symbols in the north-east
       corner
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
cycle because the samples are registered at the east edge first. It is the
top's worst functional path at placement, +30.1 ps at the slow corner with
ideal clocks (Top placement 2).

The soft value of n + 1 is recomputed in the next stage. That stage must
use the taps that the decision stage used, which are carried along in a
register, because a tap update can land at the edge between the two stages.
The tap update takes the error one stage later and is not part of the loop.
The error A d - y is formed from a copy of ``DECISION_AMPLITUDE`` that the
filter keeps beside its error registers, and the sign of the decision enters
the error's sum as an XOR with its carry. The error is then one adder and its
saturation between registers. A write to the amplitude takes effect one cycle
later, before its AXI response. In the first top placement the error ran from
the top registers through a negation and a multiplexer and missed setup by
695 ps (Top placement 1).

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
setup and hold are 50 ps on every input. Their power is the requirement's
estimate. Every figure that rests on macro timing or macro power, including
the partition's slack on paths through the macros, its power and its IR drop,
is therefore an estimate.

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
     - 2 (built)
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

With two multipliers the selection at block n + 8 needs the slot that block
n's swap releases at the start of that same block. The release must therefore
be visible to the selection in the same cycle. If it came one cycle later,
every fifth selection would be skipped and the update interval would become
2.5 blocks. With one multiplier the selection at block n + 8 finds the slots of
n and n + 4 still held, and at most three are busy. Only the built value is
simulated.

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
the two clock ports an offset of up to 20 ps. The constraints add it to the
uncertainty of every path between the clocks in both directions, which gives
55 ps for setup and 28 ps for hold. Requests and responses cross as level
handshakes with a sequence tag, as the Dogwood-DFE interface states (section
Control crossing). Because the crossing is timed, the top's clock tree must
balance the ``cfg_clk`` tree against the ``core_clk`` tree.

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

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's clock pin is on M5 at the middle of its south edge. The tree
holds the 1,551 registers within 30 ps of each other and aims the clock pin
slew at 60 ps. The tree builder hangs each register file's clock pin on a
buffer of its own, fed from the tree's third level, while the flops sit one or
two buffers further down. The register files are therefore clocked about
100 ps before the flops that write them (86.6 ps against up to 205.8 ps in
Partition route 1). Three hand-built ways of putting the register files on
the flops' tree were tried and gave more hold buffers or a slower tree, so the
tree builder's branches are kept. The hold buffers at the macro inputs stand
in the pin-side keep-outs.

After the tree the constraints are read again with propagated clocks, and
timing is repaired at the slow and fast corners. The partition closes hold
with 10 ps of margin, because hold inside a block can read a few ps worse in
flat timing of the hierarchy than in the block's own run. The repair aims at
12 ps, because detailed routing takes back about 1 ps of what the repair on
global routes leaves (Partition route 2).

.. list-table:: Routed partition clock (Partition route 2, sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency, slow corner, and skew
     - 170.5 ps, 13.7 ps
   * - port register skew from the mean, slow corner
     - 6.6 ps
   * - clock pin slew, typical corner
     - 42.5 ps
   * - clock tree path in the views, slow, typical and fast
     - 132 to 187 ps, 96 to 134 ps, 75 to 104 ps

Top clock tree
~~~~~~~~~~~~~~

The top's clock distribution is built by the flow itself, and the tree
builder only works below it. Every wire of the distribution is at most one
repeater spacing long, and every register group below it, the partitions'
flops included, is balanced to the same mean arrival at both corners. The
whole block then has one clock balance, which the port budgets of every level
assume.

.. list-table:: Clock distribution of the top
   :header-rows: 1

   * - Stage
     - Cells
     - Position
   * - port buffer and trunk
     - BUFx16f, two stages
     - ``core_clk`` pin at the foot of the middle vertical channel, then
       halfway up the channel
   * - root
     - BUFx16f
     - middle of the middle channel
   * - arms
     - BUFx12f, two
     - halfway between columns 0 and 1 and between columns 2 and 3
   * - leaves
     - BUFx6f, one a column
     - over each column in the middle channel, feeding its two partition pins
   * - west trunk and tap
     - BUFx12f, two
     - from the west arm to the middle of the west region (bins input)
   * - east trunk
     - BUFx12f, two, then one a side
     - from the east arm into the east region, then north and south
   * - east taps
     - BUFx12f, four
     - the middle of each quarter of the east region
   * - filter tap
     - BUFx12f
     - the middle of the filter's fence, which straddles the quarters
   * - ``cfg_clk`` trunk
     - BUFx12f, port buffer and one repeater each 75 um at most
     - from the ``cfg_clk`` pin to the middle of its registers
   * - register trees
     - tree builder
     - below each tap, below each clock gate and below the ``cfg_clk`` trunk

The clock gates of ``core_clk`` (the filter's loop, gradient and tap gates, the
bus master's three gates and the crossing's field gate) hang on the east
trunk, so that their trees start at the level of the taps. A gate fed from a
tap's tree starts a tree level later, and its registers arrived about 80 ps
after the rest in a trial layout.

The repeater spacing follows from the slew target and from where the flow's
and sign-off's timing of a clock wire agree. Clock wires route on M4 to M7,
where the extracted wires of the distribution have 13 to 19 ohm/um and about
0.18 fF/um. At 75 um a wire has up to 1.45 kohm and 14 fF, and its Elmore
delay of about 10 ps adds some 22 ps of slew to the driver's 25 to 30 ps, well
inside the 60 ps aimed at the clock pins. Sign-off's extraction keeps a long
wire as fewer, larger resistors than the flow's, and on the old tree's
3.46 kohm, 41 fF trunk both timers read 19 ps more wire delay from sign-off's
file (run records Flat timing and Clock spread). At a seventh of that Elmore
delay (10 ps against 71 ps) the two extractions part by about 3 ps. Every clock net therefore stays at
or under 1.5 kohm from its driver to its furthest load, and the tree
builder's nets below the taps stay within one region's quarter.

.. list-table:: Clock bounds of the whole block
   :header-rows: 1

   * - Figure
     - Bound
     - Where
   * - resistance of any clock net from its driver to its furthest load
     - 1.5 kohm
     - sign-off's extraction
   * - any register of the block from the block's mean ``core_clk`` arrival
     - 58.8 ps (5% of the period)
     - slow and fast corners
   * - the top's port registers from the block's mean ``core_clk`` arrival
     - 58.8 ps
     - slow and fast corners
   * - ``cfg_clk`` port registers from the mean ``cfg_clk`` arrival
     - 117.6 ps (5% of its period)
     - slow and fast corners
   * - the mean ``cfg_clk`` arrival from the block's mean ``core_clk`` arrival
     - 58.8 ps
     - slow and fast corners
   * - a register's ``core_clk`` arrival on sign-off's extraction against the
       flow's, in the same timer
     - 5 ps
     - slow corner

``make clock-spread`` reports the first five from the extracted layout of the
whole block, the partitions' flops included, and fails over a bound. The last
is measured for the run record.

After the tree builder, the flow balances the groups below the distribution:
the west tap, the east region, each clock gate on the east trunk, ``cfg_clk``
and the partitions, whose flops see the pin's arrival plus the internal
latency of the partition's timing view. Each group but the latest ``core_clk``
group gets buffers ahead of its branch, chosen by trial, until its mean
arrival is nearest the latest group's at both corners. ``cfg_clk`` is balanced
to ``core_clk`` too, because the crossing between them is timed. The subtrees
whose registers all arrive early then get buffers until the port registers lie
nearest their mean.

The balance is made on placement estimates. In the routed and extracted trial
layout the partitions' flops arrived 16 ps after the top's registers at the
slow corner and 3 ps after them at the fast one. A scripted ECO at the end of
detailed routing repairs hold in ``func`` on the extracted routes with 15 ps
to spare and routes the changed nets again. It repairs ``func`` alone, because
a session that reads a second mode's constraints keeps the first mode's port
delays, and hold in ``capture`` and ``shift`` is judged by sign-off. The figures of the
signed-off layout are in the run record Top route 3.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes
through a two-stage ``reset_sync`` in its own domain, which asserts the
domain's reset at once and releases it on that domain's clock. Behind the
synchronizer the reset is used synchronously, because no ASAP7 scan flop has
an asynchronous reset. Both synchronizers stand in the west region.

The core reset acts from the synchronizer at once and is held three cycles
past its release. Each region then takes it into a reset register of its own,
which adds a fourth cycle, so the core domain's reset lasts at least four
``core_clk`` cycles and the ``cfg_clk`` domain samples it on at least two
edges. The registers are:

* one register in the west region, which the AXI4-Lite slave also reads
* one register for each partition, loaded from the west one, which may stand
  by its partition's reset pin
* one register in each east module for its own logic

The stream registers and the filter's output valids take the reset straight
from the synchronizer, so every stream valid output is low from the first
edge after ``core_rst_n`` falls. Each partition registers its reset input on
entry like every other input, so its logic enters and leaves reset two cycles
after the logic of the east modules. What a reset of one domain alone does at the ports
is specified in the Dogwood-DFE interface (section Clocks and resets).

In ``capture`` and ``shift``, ``test_mode`` bypasses the synchronizers. The
reset ports then drive their domains' resets directly, under the tester's
control. The bypass in the west region reaches only ten registers in the
east region, among them the region reset registers and the output valids.
Every sign-off mode holds ``test_mode`` constant, so these paths are timed
only by the layout flow, which leaves the test ports free (Top placement 2).

Register access
---------------

The AXI4-Lite slave stands in the north-west corner. The core side of the
control crossing and the register bus master stand in a fence at the east end
of the middle channel, next to the top registers in the east region. Every
hop between the slave, the core side and the partitions starts and ends at a
register:

* the slave's request level and fields are registers, and the core side takes
  them into registers of its own
* the bus master registers the decoded request, which drives the register bus
  and the top registers
* the partitions' responses are ORed into registers at the core side, which
  loads the read data into its response register with the acknowledge
* the slave takes the acknowledge, its tag and the core side's busy level into
  registers

A read of a top register takes 4 ``cfg_clk`` cycles and a read of a partition
register 6 ``cfg_clk`` cycles, counted from the cycle in which the slave
accepts the address to the cycle in which the response is taken, with RREADY
held high. These figures come from a run of the testbench's ``readback`` test
on the RTL, with reads of ``FEEDBACK_STEP`` and ``UPDATE_COUNT`` added for the
measurement. A ``TAP`` read of the active set takes longer by the time that it
waits for its bin slot, as the Dogwood-DFE interface states (section Tap
readback).

Scan
----

Every flop except the reset synchronizers' stages is a scan flop on a chain.
Synthesis maps flops to ``DFFHQN`` cells, and the flow replaces them with
``SDFH`` cells after the floorplan. These give only QN, and each flop inverts
the data that it passes on. The synchronizers' flops have an asynchronous
reset and no scan twin, and they stay off the chains. A chain never ends on a
synchronizer's first stage.

There are 36 chains, four at each level. The top has chains 0 to 3, and chain
4 + 4p + i is chain i of partition p. Each level stitches its own chains by
location after its first global placement, with lengths equal within one
flop. The partition's ``scan_in`` and ``scan_out`` ports connect straight to
the top's ports, with no flop between. The top's chains run up the west
region, cross the die once at its north end and then follow strips of the
east side, where they had crossed the middle channel at every column
boundary (Top placement 2).

.. list-table:: Chain lengths
   :header-rows: 1

   * - Level
     - Flops
     - Chains 0 to 3
     - Run
   * - partition
     - 1,551
     - 387, 388, 388, 388
     - Partition placement 2
   * - top, own flops
     - 2,583
     - 645, 646, 646, 646
     - Top placement 2

``scan_en`` reaches the partition's 1,551 scan-enable pins through a buffer
tree. A scan shift simulation of the final netlists flushes 2,048 random bits
through every chain of both levels and compares what comes out with the
length and polarity traced from the netlist. All 36 chains pass (run record
Scan shift).

Floorplan
---------

Partition
~~~~~~~~~

The partition's die is 1:1.5 (width to height), and its core lies one row
(0.27 um) inside it on every side. The core is sized from the netlist at the
floorplan stage so that its cells and macros fill 52% of it::

   core area = (cell area + macro area) / 0.52
   (W - 2 x 0.27) x (1.5 W - 2 x 0.27) = core area

The core width is rounded to whole sites (0.054 um) and its height to an even
number of rows (0.27 um), which makes the top and bottom rails one net. The
plan's figures for 28,000 cells at a planning average of 0.145 um2 a cell and
the measured outline compare as follows.

.. list-table:: Partition outline
   :header-rows: 1

   * - Quantity
     - Planned, 28,000 cells
     - Measured (Partition placement 2)
   * - cell and macro area
     - 4,060 + 1,451 um2
     - 3,066.6 um2 after synthesis (11,740 cells)
   * - core height
     - 468 rows, 126.36 um
     - 350 rows, 94.50 um
   * - die
     - 84.51 x 126.90 um
     - 63.45 x 95.04 um (1:1.498)

Scan flops, hold buffers, the clock tree and timing repair are added after the
outline is fixed and raise the utilization. The routed partition has 14,172
cells with 1,950.2 um2 of standard cells, and sign-off reads 67.8% for cells,
taps and macros over the core (Partition route 2).

The register files stand in two columns at the west and east edges of the
core, with their pins facing the datapath between them. Tap set A stands
against the west edge, mirrored (MY) so that its pins face east, and tap set B
against the east edge in R0 with its pins facing west. The butterfly datapath,
the 2:1 set select and the multipliers lie between them. Each column is
stacked from the south as low half, high half, then the history macro on the
west or the error macro on the east, by the update datapath. The gaps between
macros are 2.16 um where the core is tall enough and shrink to what it leaves,
which is 1.7 um (Partition placement 2). Each column is centered vertically in the core.
Macros stand flush with the core edge to leave no short row behind them,
where well taps would be missing.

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
bits between two routes.

The die height is two partition heights plus three channels of at most 12 um,
rounded down to whole pairs of rows. The die width is 50 um times an even
number plus 20 um, so that the bump array, centered on the die, has an odd
number of columns with VDD on both outer ones, each 10 um from its die edge.
The number is the smallest that holds the partition array and the west and
east regions with their cells at 30% utilization. The regions share the rest
of the core width in proportion to their cell areas.

.. list-table:: Top die (Top placement 2)
   :header-rows: 1

   * - Quantity
     - Value
   * - die, 8 bump pitches plus 20 um wide
     - 420.00 x 225.72 um
   * - channels, (225.72 - 2 x 95.04) / 3
     - 11.88 um
   * - partition columns, west edges at x
     - 20.11, 95.42, 170.78, 246.10 um
   * - bottom row, middle channel, top row, in y
     - 11.88 to 106.92, 106.92 to 118.80, 118.80 to 213.84 um
   * - west region, east region
     - to x = 19.0 um, from x = 310.6 um

A die of 320 um at 50% region utilization and one of 370 um with an even
number of bump columns were tried first and missed setup by over 990 ps
(Top placement 1). The 370 um die also put VSS on the east bump column.

The middle channel decides where the top's logic sits. It carries the bins
(322 wires), a reset wire to each partition, the register bus request (50)
and the partitions' responses (34 each) on M2, M4 and M6, and M7 runs
north-south over the partitions and can't relieve it. With the register
access in the west region, its west end needed about 650 east-west wires
against about 520 tracks that the router leaves in an 11.88 um channel, and
placement missed setup by 695 ps with 10,917 congested gcells (Top placement 1).
The responses now run east to the register access, and the bins run west to
east, so no boundary of the middle channel carries both in full. The top's own
logic stands in the following places.

.. list-table:: Top logic (Top placement 2)
   :header-rows: 1

   * - Logic
     - Place
     - Reason
   * - AXI4-Lite slave
     - fence in the north-west corner
     - its 92 crossing wires take the north channel
   * - bins input registers, reset synchronizers
     - west region
     - beside the bins and reset pins
   * - control crossing core side, register decoder, register bus master
     - fence at the east end of the middle channel
     - the responses arrive there and the top registers are near
   * - feedback filter, sample and ``time_error`` registers, top registers
     - fence at the middle of the east edge
     - the loop and its port registers stay close
   * - ``symbols`` output registers
     - fence in the north-east corner
     - beside the ``symbols_*`` pins
   * - error block input and butterfly output registers
     - rest of the east region
     - beside their pins, top row north and bottom row south

Each fence holds its cells at 50% utilization. The ``samples_*`` and
``time_error_*`` pins are held to the filter's span of the east edge and the
``symbols_*`` pins to the span of the symbols fence on the north edge. With
this placement the routed wires at the column boundaries of the middle channel
are 332 to 353, against about 460 tracks that the router gives a channel, and
the north channel carries up to 402 at its east end (Top placement 2).

The placers keep every cell that belongs to no region out of all regions, so
the flow puts each cell that it adds into the region in which it stands, and a
port buffer into the region at its pin. Global placement adds no buffers of its
own, and setup repair runs after the design repair. Without these steps the
port and repair buffers stood in the channels and every fenced path went out
to them and back (Top placement 2).

M7 is the only signal layer that crosses a partition. M8 and M9 carry power
only.

Power grid and IR drop
----------------------

Bump map
~~~~~~~~

Bumps stand on a 50 um area array centered on the die, as 16 um square landing
pads on M9. Columns alternate between VDD and VSS.

.. list-table:: Bump array (die 420 x 225.72 um)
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
     - 12.86, 62.86, 112.86, 162.86, 212.86 um (5 rows)
   * - bumps
     - 25 VDD, 20 VSS

Sign-off feeds each bump at five points on the M9 strap under its pad.

Grid
~~~~

Four M9 straps, each 2 um wide (the rule deck's largest width for M9) on a
4.4 um pitch, run north under every bump column across its 16 um pad and carry
its net. M8
straps run east and alternate between VDD and VSS, 2 um wide (the layer's
largest width) at a 6 um pitch for the pair, with the 1 um spacing that the
rules ask of wires that wide. M7 straps, 0.544 um wide (the largest width in
the layer's width table), run north in two pairs side by side at one seventh
of the column pitch (10.761 um), so that both pairs stand over the middle of
each partition and carry vias down to the partition's M6 pins. Sign-off
feeds a partition's current into the middle of each of its M6 pins, which
then lies next to the via stacks. With M8 straps of 1.6 um at 10 um and M7
pairs off the partitions' centers the top dropped 2.37% on VDD and 2.55% on
VSS (Top route 1), and with one M7 pair over each partition and M9 straps of
4 um it dropped 1.31% and 1.36% at 143.1 mW (Top route 2). The partition's own
bench then gave it 20.15 mW on the peak workload, and the top's drop rose to
1.57% and 1.63% at 169.6 mW, over the 1.40% share. The second M7 pair and
8 um of M9 under each column brought it to 1.26% and 1.36% in a trial layout,
and a single 8 um strap broke the deck's 2 um limit on M9 width, so the final
grid has four 2 um straps under each pad (Top route 3).
The top's own
regions and channels have the same lower grid as a partition. The placed top
carries this grid (Top placement 2).

A partition's grid is M1 and M2 rails along the rows, M5 straps running north
across them and over the macros, where they meet the macros' M4 rails, and M6
straps running east, which are the partition's supply pins. One partition
layout, with this grid, serves all eight instances unchanged. A trial with M5
straps at half the pitch lowered the flow's own drop estimate, but the
sign-off drop on the workload was already well inside the share, so the grid
was kept (Partition route 1).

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
     - Measured
   * - top
     - bumps to partition M6 pins
     - 1.40%
     - 9.80 mV
     - not run
   * - partition
     - M6 pins to cells
     - 0.75%
     - 5.25 mV
     - 0.221% VDD, 0.213% VSS (Partition route 2)
   * - sum
     -
     - 2.15%
     - 15.05 mV, 18.8 mV at 1.25 times
     -

The top's IR run feeds each bump at the M9 strap under its pad. The
partition's run feeds it at its M6 pins.

Each register file adds the requirement's estimate, 2.0 mW for a 64x64 and
2.6 mW for the 128x64, 12.6 mW a partition. The platform's Liberty for these
macros also gives 1.345 pJ on each clock edge, about 2.29 mW a clock pin at
850 MHz, which would count their power twice. The flow and sign-off therefore
read a run-time copy of that Liberty with its internal power set to zero. Power
comes from each level's workload run, which is the peak workload of full-rate
random QPSK with the butterfly and feedback tap updates enabled. A partition
draws 20.15 mW on its own bench's workload run at the typical corner
(Partition mutants, fourth run), against 16.81 mW in the top's run, whose
reset, configuration and readback dilute it. Both this power and the partition's drop
rest on the macros' power estimates and are estimates. The IR maps for
hand-off are the drop of the workload run scaled by 1.25.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, which is
the sign-off command's convention. The time left inside therefore covers
clock-to-output, logic and wire, and the clock insertion delay stands outside
it. The chip owner receives the insertion delay with the top's timing views.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 5 fF.
Minimum delays are 0 at every port.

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
up to about 300 um from the west or east region to the farthest column, takes
the larger part. The partition therefore gives 60% of the period (706 ps) to
the outside at every input and output, and keeps 1,176 - 706 - 35 = 435 ps
for the path between its pin and its register. The same 60% covers the scan
and test ports, which reach the top's ports through wire alone. The routed
partition meets every port budget (Partition route 2). Flat timing of the
hierarchy checks each whole hop. Every hop across a partition's edge passes,
with +145.8 ps of setup at the slow corner and +13.4 ps of hold at the fast
corner (run record Flat timing, Top route 2).

Release 1.1: error power monitor
--------------------------------

Release 1.1 adds an error power monitor to the top. For each polarization it
reports the error power of a beat, summed over both symbols of the beat
(e_I^2 + e_Q^2 of each), as its mean over a window of 2^(W + 10) beats. This is
twice the mean error power of one symbol. The results stand in
``ERROR_POWER_X`` and ``ERROR_POWER_Y``, and ``ERROR_POWER_COUNT`` counts
finished windows. Firmware sets W in
``ERROR_POWER_CONTROL``. The Dogwood-DFE interface gives the exact rules
(section Error power monitor).

The change is made as a functional ECO on the routed top of release 1.0. The
partition is not touched, so its GDS, abstract and timing views, and the grid
in every instance, stay those of release 1.0. ``rtl/``, the constraints and
the flow scripts stay as they are, so that ``make`` still builds release 1.0
and signs it off. The RTL, model and testbench changes are one patch in
``eco/``, which ``make`` applies to a copy of the sources.

Monitor logic
~~~~~~~~~~~~~

The monitor is a module of its own in the top's core domain, on ungated
``core_clk``. Its input is the output of the 89 ``time_error`` port registers
(88 data bits and the valid). Each register drives the monitor through one
buffer of its own placed against it, so that the output port path gains only
the buffer's input load and a few microns of wire.

.. list-table:: Monitor pipeline
   :header-rows: 1

   * - Stage
     - Registers
     - Flops
   * - squares of the eight errors of a beat, with the beat's valid and its
       window-end flag
     - 8 x 20 bits, 2
     - 162
   * - per polarization, the sum of its four squares
     - 2 x 23 bits, 2
     - 48
   * - accumulators, beat count in the window
     - 2 x 43 bits, 20 bits
     - 106
   * - results and window count
     - 2 x 23 bits, 16 bits
     - 62
   * - W, core reset register
     - 4, 1
     - 5

This gives 383 flops. A square of an 11-bit error needs 21 bits, but its
bit 1 is always 0, so 20 are stored and the 0 is put back in the sums. The squares are registered before the sums and
the sums before the accumulators, so no stage holds more than an 11-bit
multiplier or a 43-bit adder, which fit the 1.176 ns period with room. The
beat count marks the window's last beat as it enters the squares. When that
beat leaves the sums, the accumulators' new totals go to the results, shifted
right by W + 10, and are cleared in the same cycle. W changes only with a
write to ``ERROR_POWER_CONTROL``, which restarts the window, so the shift uses
the W that began the window. In the cycle in which the write is performed, it
blocks the load of the results and of the count, and at the end of that cycle
it clears the valid and window-end flags of the square and sum stages, the
accumulators, the beat count and the window count. A window end whose last
beat is in the squares or the sums, or is just being presented, is therefore
cancelled.

The top registers decode the four new words. Their read data joins the read
multiplexer ahead of the bus master's response register, and the offsets
0x010 to 0x01c, which answered SLVERR in release 1.0, now answer OKAY. The
DFE loop, the tap update and every port stay as they are. Synthesis of the
monitor and the changed read path is expected to give about 2,500 to 4,000
cells.

ECO procedure
~~~~~~~~~~~~~

The ECO starts from release 1.0's routed top database after the routing ECO
and before filler cells (``5_2_route.odb``). Starting before fill leaves the
free sites open, and the same database is the start of the ECO's ``[frozen]``
table. Every step is a script that ``make`` runs.

#. The patched top is synthesized with the settings of release 1.0.
#. The changed registers are found register by register: a register of the
   new netlist is changed when it is new, or when its next-state function,
   traced back to register outputs and ports, differs from that of the
   register of the same name in release 1.0's synthesis. Their fan-in cones
   are copied from the new netlist into the database. A cone ends only at a
   register's output pin or a port, found by instance and pin name, never at
   a net matched by name, because synthesis numbers its internal nets anew in
   each run. Start cells whose loads the ECO has disconnected, and which then
   drive nothing, are removed, repeatedly, and never a physical-only cell
   (tap, end cap, filler).
#. A buffer is added at the output of each ``time_error`` port register and
   placed against it. It drives the monitor's squares.
#. The new cells are placed in the east region in a strip along the filter's
   fence, the port register buffers against their registers in the fence,
   and each new cell joins the group of the fence or region in which it
   stands, by release 1.0's own routine, because the placers keep a cell of
   no region out of every region. Every start cell is held, and only new
   cells move in legalization. ``make eco-regions`` fails when an added cell
   stands in a fence or region but belongs to none.
#. The new flops become scan flops and are appended to the ends of the top's
   four chains, so that the chains stay equal in length within one flop.
#. The monitor's flops get a clock tree of their own on ungated ``core_clk``,
   below one new branch buffer on the filter tap's net. No existing clock
   net gains more than that one load, and no existing leaf gains a sink.
   Leaf buffers (BUFx12f, at most 40 flops each) stand among the monitor's
   flops below the branch, so that the monitor sits as deep below the tap as
   the tree's own flops. The branch buffer stands at the middle of its
   leaves, which brings the monitor's mean arrival within 12 ps of the
   ``time_error`` port registers' and near the block's mean at both corners.
   With the branch beside the tap, the monitor's flops arrived 31 ps after
   the port registers, which moved the port budgets' reference register and
   cost 10 ps of ``time_error`` hold at the fast corner.
#. Setup, hold, slew and capacitance are repaired on the new and touched
   nets. Start cells are not resized. The changed nets are routed again,
   filler cells are inserted, and the GDS is written and merged with the
   partition's.

The start registers' clock arrivals move only by the load of the one new
branch buffer on the filter tap's net, its input and the wire to it. The input
alone, about 3 fF on a tap net of about 100 fF driven by a BUFx12f, moves an
arrival by about 1 ps, and the wire to the middle of the monitor adds a few
ps on the filter's registers (measured in the run record ECO 1). A ``time_error``
port register gains a buffer input (about 0.6 fF) and up to about 2 um of
wire, which at the slow corner adds about 2 ps to its output path. The router
may also move neighbouring wires when it routes the changed nets. The ECO
therefore holds the worst slack of two groups, the ``time_error_*`` output
ports and the loop's register-to-register paths, to at most 10 ps below
release 1.0's: setup at the slow corner and hold at the fast corner in
``func``, each taken from sign-off's timer and extraction for both releases,
so that the two timers' extraction difference (finding B6) does not enter.
The run record states the shift that was measured.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``dogwood_dfe_eco1``. It includes
the top's locked limits unchanged and adds a ``[frozen]`` table whose start is
the database above. It keeps the ports, the pins and their order, the outline
and the placement. Start cells that the ECO removes are listed by name with
their reason. Its goals bound the added cells to 1.5 times the cells of the
monitor's cones in the first ECO synthesis, and allow no start cell to move.
The synthesized top stays far under the size bar of 54,000 cells.
The supply points of both top configurations come from one included file,
written from the bump array by a script.

``make signoff`` runs the ECO after the two configurations of release 1.0,
and every project check runs on the changed top with the unchanged
partitions: the four-state check, the floorplan and scan targets, flat timing,
the clock spread, the scan shift of every chain, the memory test on the final
netlists, the IR maps at 1.25 times peak power and the hand-off views. The
hand-off folder of release 1.1 holds the changed top's views.

Release 1.2: compact outline
----------------------------

Release 1.2 is a derivative of the block, ``dogwood_dfe_compact``, with the
function of release 1.1 and an outline one bump pitch narrower. The chip
places 32 copies, so every square micron of the outline counts 32 times.
The top's outline was fixed at its first placement, while the netlist still
missed setup by about 700 ps on paths that the RTL fixed later, and by the rule
of VDD on both outer bump columns. Release 1.1's top holds 4,601 um2 of its
own cells, and its east region beyond x = 310.6 um is 15.6% full.

The derivative synthesizes release 1.1's patched sources with release 1.0's
settings, which is the netlist of the ECO's first synthesis, and lays it out
anew with a flow configuration and build folder of its own. The partition is
release 1.0's, byte for byte, so its GDS, abstract, timing views and the grid
in every instance are unchanged. The RTL, model, testbench, vector sets and
the release 1.1 patch are not changed.

Outline rules
~~~~~~~~~~~~~

The derivative's outline is set in its own configuration and does not follow
the outline rule of release 1.0. The die width is a configuration value, which
must be 50 um times a whole number plus 20 um. The partitions keep their
places in x and y, their orientations and the 11.88 um channels, so the west
region keeps its release 1.0 width and the east region takes the rest of the
core.

.. list-table:: Compact outline
   :header-rows: 1

   * - Quantity
     - Release 1.0 and 1.1
     - Release 1.2
   * - die
     - 420.00 x 225.72 um, 94,802 um2
     - 370.00 x 225.72 um, 83,516 um2
   * - core
     - 419.418 x 225.18 um
     - 369.414 x 225.18 um
   * - partition columns, west edges at x
     - 20.088, 95.418, 170.748, 246.078 um
     - same
   * - west region
     - to x = 19.008 um
     - same
   * - east region
     - from x = 310.608 um, 109.1 um wide
     - from x = 310.608 um, 59.1 um wide, 13,300 um2

The east region holds the error block input and butterfly output registers,
the monitor of release 1.1 and three fences. The fence list is that of the
table Top logic above, and the fences stay at a utilization of 50%.

.. list-table:: East region fences (Compact placement 1)
   :header-rows: 1

   * - Fence
     - Place
     - Cells
   * - access
     - 310.608 to 326.322 um, y 105.03 to 120.69 um, at the east end of the
       middle channel
     - 123.0 um2
   * - filter
     - across the east region, y 72.36 to 153.63 um, with the access fence as
       a notch in its west side
     - 2,270.9 um2
   * - symbols
     - 356.076 to 369.684 um, y 220.59 to 225.45 um, under the ``symbols_*``
       pins
     - 33.1 um2

The filter fence takes the whole width of the region, so that it stays close
to square (59.1 by 81.3 um, against 67.4 by 67.5 um in release 1.0) and
spans the ``samples_*`` and ``time_error_*`` pins. A fence only as wide as the
room east of the access fence (43.4 by 104.8 um) stretched the loop's paths
to 70 um in height and cost the loop 37 ps at global route (Compact
placement 1). The placers keep a cell of no group out of every region, so the
monitor's registers and logic are assigned to the east region, where they
stand above and below the filter fence. At the floorplan the east region's
own cells take 667.8 um2 of the 8,435.5 um2 outside its fences, and the routed
east region is 28.0% full with repair and hold buffers (Compact sign-off 1).

Pins keep their edges and their order. West and east pins keep their
positions along their edges, and south pins over the partition array keep
theirs. The seven south pins of the top's own scan chains east of the array
are spread over the narrower east region in the same order, and the
``symbols_*`` pins move with the symbols fence, 50 um west. The pin table
is generated from release 1.0's final DEF and committed, and a check compares
the two. A second check compares the derivative's pins with the table. The
50 um shift is no whole number of M5 tracks (0.096 um), so the pin placer puts
the ``symbols_*`` pins 16 nm from the table's places, on the nearest track,
and the check allows half a track.

Because every pin is placed from the table, the flow skips its first global
placement, at whose hook the top stitches its chains, so release 1.2's chains
were stitched before any cell was placed and follow netlist order rather than
location (its stitch report counts every flop as west of the partition array).

Bump map and grid
~~~~~~~~~~~~~~~~~

The bump columns stand at 10, 60, ... 360 um, eight columns with VDD at 10,
110, 210 and 310 um and VSS at 60, 160, 260 and 360 um. The rows are release
1.0's, so the derivative has 20 VDD and 20 VSS bumps. Only the VDD column at
410 um goes. Every partition sees the bumps, M9 straps and M7 pairs that it
has in release 1.0, and the grid script is unchanged. With an even column
count each rail still has a column within 60 um of each die edge, as VSS has
at 420 um. A narrower die that keeps the bump array on the partitions, such
as 345 um, would leave VSS without a column within 85 um of the east edge,
and is not planned.

The supply points of the derivative's sign-off come from the same script with
the 370 um array, in an included file of their own, and the supply points'
check compares both files with the script's output. The IR budget is
unchanged. The top's share is 1.40% of 0.70 V and the whole path 19 mV at
1.25 times peak power.

Channel ends
~~~~~~~~~~~~

The 704 butterfly and error-block bits turn from the outer channels into the
east region, which is now 50 um narrower. The channel map at placement counts
the routed wires across each channel at the array's east end (boundary B4):

.. list-table:: Wires across the channels at x = 310.1 um, against tracks before the router's reserve
   :header-rows: 1

   * - Layout
     - South
     - Middle
     - North
     - Run
   * - release 1.0
     - 348 / 662
     - 335 / 681
     - 406 / 662
     - Compact placement 1
   * - release 1.2
     - 345 / 662
     - 354 / 681
     - 399 / 662
     - Compact placement 1

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own sign-off configuration, ``dogwood_dfe_compact``.
It includes the top's locked limits unchanged and its own supply points, and
adds a goal of at most 83,520 um2 on the die area. ``make signoff`` runs it
after the three earlier configurations, and every project check runs on it:
the pin table, the region check of the monitor, the four-state check, the
floorplan and scan targets with the derivative's own targets, the scan shift
of all 36 chains, flat timing in every mode, the clock spread, the memory
test on its final netlists, the IR maps at 1.25 times peak power and the
hand-off views in ``build/handoff_compact``. The floorplan target check holds
a configuration that sets the die width to that width and to the partition
array's place, and holds release 1.0's configuration to an even count of bump
pitches, and each outline fails the other's targets.

Release 1.3: spare cells for metal-only changes
-----------------------------------------------

A fix to the logic that is found after the masks are made needs a new base
unless it can be made in metal and vias alone. Releases 1.0 to 1.2 hold no
spare cells. Release 1.3 lays out the compact block of release 1.2 again with
groups of spare cells in the base layers of both levels, so that the next
change of its logic can be made in metal. Its function is release 1.1's, and
the RTL, model, testbench and vector sets are not changed.

Levels and folders
~~~~~~~~~~~~~~~~~~

Release 1.3 has two levels, each with its own flow configuration, build folder
and sign-off configuration.

.. list-table:: Levels of release 1.3
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - sign-off configuration
     - ``butterfly_partition_spares``
     - ``dogwood_dfe_spares``
   * - module
     - ``butterfly_partition``
     - ``dogwood_dfe``
   * - flow configuration
     - ``flow/butterfly_partition_spares``
     - ``flow/dogwood_dfe_spares``
   * - build folder
     - ``build/butterfly_partition_spares``
     - ``build/dogwood_dfe_spares``
   * - sign-off runs
     - ``build/signoff_spares/butterfly_partition``
     - ``build/signoff_spares/dogwood_dfe``
   * - netlist
     - release 1.0's synthesized partition
       (``build/butterfly_partition/synth/synth.v``)
     - release 1.2's, synthesized from release 1.1's patched sources
       (``build/eco1/synth/synth.v``)
   * - outline
     - release 1.0's outline rule on the same netlist, which gives release
       1.0's outline
     - release 1.2's, 370 x 225.72 um
   * - pins
     - every signal pin from the table
       ``flow/butterfly_partition_spares/pins.txt``
     - release 1.2's pin table
   * - macros, fences and grid
     - release 1.0's macro and grid scripts
     - release 1.2's fences, bump array and grid
   * - partition views
     -
     - the spare partition's LEF, Liberty (slow, typical, fast) and GDS from
       ``build/butterfly_partition_spares/results/asap7/butterfly_partition_spares/base``

The spare partition keeps the module name and the ports of release 1.0. The
outline rule reads the synthesized cells at the floorplan, before any spare
exists, so the outline is release 1.0's. The pins, supply pins and grid are
release 1.0's too, so its abstract differs from release 1.0's only in its
obstructions, and the grid in every instance is unchanged. Release 1.0's pin
script fixes only ``core_clk`` and lets the pin placer follow the placement,
which the spares change. The spare partition therefore places every signal
pin from a table that ``scripts/compact_pins.py`` generates from release
1.0's final DEF at the same width, and a check compares the pins of its
abstract with release 1.0's.

The top's ``[[macro]]`` for the partition names the spare partition's views
and its sign-off report, so that the top's level check judges the spare
partition's run. Both configurations include their level's locked limits
unchanged, and the top adds the goal of at most 83,520 um2 on
``die_area_um2``. Releases 1.0, 1.1 and 1.2, their databases and their
figures stay as they are. A flow script that they share changes only where
their final DEFs rebuild byte for byte the same.

Spare group
~~~~~~~~~~~

Spare cells come in groups of 12 cells, which between them serve the usual
fixes. Every master is LVT, the design's main threshold voltage. The gates and
tie cells have the smallest drive that the layout may use, which is x1 since
the ``xp`` cells are kept out of the layout. The buffer, AND and OR gates have
no x1 in the library and are x2. The flop is ``SDFHx1``, the design's most
common scan flop.

.. list-table:: Spare group, in its order along the row
   :header-rows: 1

   * - Kind
     - Master
     - Threshold, drive
     - Width (um)
     - Fixes served
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - LVT, x1
     - 0.162
     - holds the group's spare inputs low, a constant 0 for a fix
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - LVT, x1
     - 0.324
     - gating an enable, adding a term to an AND, inverting a signal
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - LVT, x1
     - 0.324
     - gating an enable, adding a term to an OR, inverting a signal
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - LVT, x1
     - 0.162
     - inverting a signal, changing a select
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - LVT, x2
     - 0.270
     - driving a fix's net back over the reach radius, adding hold delay
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - LVT, x1
     - 0.648
     - inverting a signal under control of another, changing a select
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - LVT, x1
     - 0.432
     - adding a term to an AND or OR, changing a select
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - LVT, x1
     - 0.432
     - adding a term to an AND or OR, changing a select
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - LVT, x2
     - 0.324
     - gating an enable, adding a term to an AND
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - LVT, x2
     - 0.324
     - gating an enable, adding a term to an OR
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - LVT, x1
     - 0.162
     - a constant 1 for a fix
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - LVT, x1
     - 1.350
     - adding a register bit

A group stands in one row and is 4.914 um wide. Its cells are named
``spare_<group>_<kind>``, with the groups of a level numbered from 0, and its
tie-low net is ``spare_<group>_tie_low``.

Reach radius
~~~~~~~~~~~~

A fix reaches a spare over a route from the logic to the group and a route
back. The reach radius R bounds one such hop so that it adds no more delay than
one gate stage of the group at the slow corner. A hop of length L on M2 to M4,
driven by an x1 gate of the group, adds its Elmore delay R_d c L + r c L^2 / 2.
On these layers the platform's extraction gives about 34 ohm and 0.176 fF per
um (the mean of the three layers). R_d is taken from ``NAND2x1_ASAP7_75t_L``
in the slow corner's Liberty at 20 ps input slew, as the slope of its delay
between 2.88 and 5.76 fF of load: 5.11 ps/fF rising and 3.35 ps/fF falling,
4.23 kohm on the mean. One gate stage is the same gate at a fanout of four
(2.88 fF) and 20 ps input slew, 27.9 ps rising and 18.3 ps falling, 23.1 ps on
the mean::

   4.23 kohm x 0.176 fF/um x L + 34 ohm/um x 0.176 fF/um x L^2 / 2 <= 23.1 ps
   0.745 L + 0.003 L^2 <= 23.1 ps
   L <= 27.9 um

R is 25 um, Manhattan, at both levels. The masters and the routing layers are
the same in the partition and at the top, so the derivation gives the same
length for both, and the top does not get the 30 um that was estimated for it
before the derivation.

Count and places
~~~~~~~~~~~~~~~~

Groups stand only in the areas that hold logic, so that none stands in a
channel, a macro halo or a keep-out.

.. list-table:: Areas that hold spare groups
   :header-rows: 1

   * - Level
     - Area
     - Clock of the spare flops
   * - partition
     - the logic strip between the two macro columns and their hold buffer
       keep-outs, x = 12.36 to 51.08 um over the full core height
       (38.72 x 94.50 um)
     - ``core_clk``
   * - top
     - each box of the west and east regions and of the access and filter
       fences, and the symbols fence with its group beside it in the east region
     - ``core_clk``
   * - top
     - the AXI fence, its group beside it in the west region
     - ``cfg_clk``
   * - top
     - one group beside the ``cfg_clk`` reset synchronizer
     - ``cfg_clk``

A grid of nx columns and ny rows of groups over a box of w by h, with each
group at the middle of its cell of the grid, brings every point of the box
within (w / nx + h / ny) / 2 of a group's middle, measured Manhattan. A group is
4.914 um wide and stands in the free run of sites nearest to its point, so the
grids are planned to a reach of R less half a group and one row, 22.3 um, and
every cell of the group then stays within R of the points it serves. The
coverage of a box is the grid of fewest groups that reaches 22.3 um, and of
equal counts the one of least reach.

A level holds the coverage of every box, and at least as many groups as 1% of
its standard cells at the insertion (tap cells left out) fills, rounded up to
whole groups of 12. Where the coverage falls short of that count, the box with
the most area per group takes the grid of fewest groups above its count, until
the level reaches the count. At the top one more group, with a ``cfg_clk``
flop, stands at the mean place of the ``cfg_clk`` reset synchronizer's flops
(``u_reset.u_cfg_sync``) in the box nearest to them. The count is set this way,
and not in proportion to the logic alone, because a small region with little
logic still needs the groups that its extent asks for at the radius.

The AXI and symbols fences hold 90% and 82% of their area with their own cells
in release 1.2, and a fixed run of 91 sites left the AXI fence short of sites
after the clock tree in the first run of the spare top (Spare top 1). Their
groups therefore stand beside them, in the nearest box of another region at
the point nearest to the fence's middle, within the radius of all of the
fence, and the spare check holds every cell of the fence to the radius as
everywhere else.

In the partition the strip's coverage is a grid of 2 x 4, 8 groups, and 1% of
its 12,796 cells at the insertion asks for 11, which a grid of 2 x 6 gives as
12 groups. At the top the coverage is 44 groups, against 21 for 1% of its
24,040 cells, and 45 with the group at the synchronizer.

.. list-table:: Coverage of the top's boxes
   :header-rows: 1

   * - Box
     - Size (um)
     - Grid
     - Reach (um)
   * - west region
     - 18.74 x 220.05
     - 1 x 9
     - 21.6
   * - AXI fence (group beside it, in the west region)
     - 18.74 x 5.13
     - 1 x 1
     - 11.9
   * - east region, south of the filter fence
     - 59.08 x 72.09
     - 3 x 3
     - 21.9
   * - east region, north of the filter fence
     - 45.47 x 71.82
     - 2 x 4
     - 20.3
   * - east region, east strip below the symbols fence
     - 13.61 x 66.96
     - 1 x 3
     - 18.0
   * - access fence
     - 15.71 x 15.66
     - 1 x 1
     - 15.7
   * - filter fence, east of the access fence
     - 43.36 x 81.27
     - 2 x 4
     - 21.0
   * - filter fence, south and north of the access fence
     - 15.71 x 32.67 and 15.71 x 32.94
     - 1 x 2 each
     - 16.0, 16.1
   * - symbols fence (group beside it, in the east region)
     - 13.61 x 4.86
     - 1 x 1
     - 9.2

Each group is placed fixed in the free run of sites nearest to its point that
lies inside its box and within one row. A site is free unless a fixed cell, a
macro, a blockage or another group takes it. Legalization then moves the
logic off the spares.

Wiring
~~~~~~

.. list-table:: Connections of a group
   :header-rows: 1

   * - Cell
     - Connection
     - dont_touch
   * - tie-low
     - output on the group's tie-low net, which is dont_touch too
     - yes
   * - gates
     - every signal input on the group's tie-low net, output open
     - yes
   * - tie-high
     - output open, kept for a fix
     - yes
   * - flop
     - D on the group's tie-low net, SE on ``scan_en``, SI and QN on a scan
       chain, CLK on the clock of its area, ungated
     - no

The gates and tie cells are dont_touch so that repair and routing neither
remove nor use them. The flop is not, because the layout tool refuses to
connect or disconnect a pin of a dont_touch instance, and the top's clock
distribution moves each clock sink to the tap of its quarter, the tree builder
reconnects sinks when it clusters them, and the stitch connects SI and QN. The
spare flop is inserted on the clock's port net and joins the tree and its
balance with the other flops. Repair may resize it. A flop that a metal change
takes into use is therefore already on a chain and on a balanced clock.

Stage
~~~~~

The spares are inserted by ``flow/spare_cells.tcl`` in the hook after global
placement, ahead of the scan stitch, which the script runs next in the same
hook. The port buffers are in place by then, so ``flow/scan_port_buffers.tcl``
follows the stitch and puts a buffer at each ``scan_in`` and ``scan_out`` pin,
as the port buffering does for every other port, and a spare flop's SE joins
the net that the design's scan flops have behind the ``scan_en`` buffer. At the
top the region script follows. The script finds its
areas by query, the boxes of the top's regions and fences, or in the partition
the widest span of the core that no macro or blockage covers. It prints the
groups that it placed by area with the clock of their flops, and one line with
the total, the coverage count, the 1% count and the cells that it counted. It
fails when a master, the scan enable of the design's scan flops, the ``core_clk`` or ``cfg_clk`` port net or
the synchronizer is missing, or when a group finds no free run of sites.

Releases 1.0 and 1.2 stitch their chains at the hook of the first global
placement, which the flow runs only while pins are free. With every pin placed
from a table that placement is skipped, and no cell is placed at its hook.
Release 1.3 therefore inserts the spares and stitches its chains after the
global placement, so that the chains follow the placement and hold the spare
flops. The chains of each level stay equal in length within one flop with the
spares counted.

Spare check
~~~~~~~~~~~

A project check reads the final DEF of each level and the stitch report, and
fails unless the following hold.

* Every group is complete, one cell of each kind of the table Spare group,
  named as above, and the flop an ``SDFH`` of any drive.
* Every region and fence holds a group, or, for a fence whose group stands
  beside it, a spare flop within 25 um of all its corners, and a ``cfg_clk``
  spare flop stands within 25 um of the ``cfg_clk`` reset synchronizer's flops.
* Every group stands whole in one region at the top.
* Every synthesized logic cell inside an area has a spare of each kind within
  25 um, Manhattan, between cell centres. The cells that the layout flow adds
  (channel repeaters, port, repair and hold buffers, clock cells) are left
  out, because a fix is made at the logic.
* Gate and tie inputs are on the group's tie-low net only, gate and tie-high
  outputs are open, and the tie-low net reaches no cell outside its group.
* Every spare flop has D on its group's tie-low net, SE on ``scan_en`` and CLK
  on the clock of its area, each back through buffers and an even number of
  inverters with no clock gate, and SI and QN on a chain that runs from a
  ``scan_in`` port to a ``scan_out`` port, with the chain lengths of the stitch
  report. Its QN reaches nothing beside the chain.

It prints the count by kind, by area and by clock. Its fault run gives it DEFs
spoiled in each of these ways, and it must fail on every one.

Hand-off spare list
~~~~~~~~~~~~~~~~~~~

The hand-off of release 1.3 has a folder of its own with the views of both
levels and two lists of spare cells for later metal-only changes, one for each
level (``spares/butterfly_partition.tsv`` and ``spares/dogwood_dfe.tsv``),
written by the spare check from each level's final DEF. The partition's list
holds for each of its eight instances.

.. list-table:: Spare list
   :header-rows: 1

   * - Column
     - Contents
   * - instance
     - instance name at its level, ``spare_<group>_<kind>``
   * - master
     - library cell
   * - x_um, y_um
     - the cell's placement origin in um, in its level's coordinates
   * - region
     - the top's region or fence, or ``core`` in the partition
   * - clock
     - ``core_clk`` or ``cfg_clk`` for a flop, ``-`` for a gate or tie cell
   * - chain
     - for a flop, the level's chain (0 to 3), from its ``scan_in`` port
   * - position
     - for a flop, its place in the chain counted from 1 at ``scan_in``

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

Every project check runs on both levels of release 1.3: the partition's
floorplan and equivalence, the four-state check, the floorplan and scan
targets with the chain lengths that include the spares, the pin tables of both
levels, the regions, the spare check, the scan shift of all 36 chains, flat
timing in every mode, the clock spread, the memory test on the final netlists,
the IR maps at 1.25 times peak power and the hand-off views.

The spare partition keeps the name ``butterfly_partition``, and release 1.0's
partition links into the spare top without an error, since its module and
ports are the same. A check that finds the partition by its name or by
release 1.0's build folder would then judge the spare top with the old
partition and pass. Each check on the new levels therefore names the spare
partition's build and sign-off folders, and asserts and prints which partition
it read, by the spare count in the partition's netlist or by the GDS that the
top's ``[[macro]]`` names. ``make signoff`` runs the two configurations of
release 1.3 after the four earlier ones. The run records compare release 1.3
with release 1.2 at both levels: setup and hold by path group, clock arrivals
and spread, cells, utilization, chain lengths, power and static drop.

Release 1.4: result hold by metal-only ECO
------------------------------------------

Release 1.4 adds the register ``ERROR_POWER_HOLD`` (interface, section Result
hold), which keeps the three results of the error power monitor still while
firmware reads them. It is the first change made on release 1.3 in metal and
vias alone. Release 1.3's base layers, its spare partition, its grid and its
clock tree stay as they are, and the new logic is built from the top's spare
cells.

Function and sources
~~~~~~~~~~~~~~~~~~~~

``hold`` is a register of ``top_registers`` in the core domain, with the
synchronous reset of the other top registers, so a core reset clears it and a
``cfg_clk`` reset does not. It reaches ``top_error_power`` as a gate on the
load of ``power_x``, ``power_y`` and ``window_count`` alone. The accumulators
clear at every window end as before. The register read by an access in cycle
t + 2 is the one that gates the window end of a last beat in cycle t, since
``sum_last`` is high in cycle t + 2.

The RTL, model and bench change is ``eco/result_hold.patch``, applied after
release 1.1's patch to a copy in ``build/eco2/src``. That copy is synthesized
with release 1.1's settings (``build/eco2/synth/synth.v``), and the netlist is
the reference of every equivalence check of the release (``files.synth``).
``rtl/``, release 1.1's patch, the constraints and every earlier flow are
unchanged.

Change list
~~~~~~~~~~~

No tool computes the netlist change. ``eco/result_hold_changes.tsv`` lists
100 pins, each as instance, pin and new net. It uses one spare flop and 21
spare gates of six groups near the cells that they join.

.. list-table:: Spare cells of release 1.4
   :header-rows: 1

   * - Group
     - Region
     - Cells used
     - Function
   * - 40
     - filter fence, below the register access
     - SDFHx1, NAND2, NOR2, OR2, AND2
     - ``hold`` register; last stage of the word decode; response terms
   * - 30
     - register access
     - NAND2, NOR2, AND2, OR2
     - word decode; ``response_error`` and ``response_rdata[0]`` inputs
   * - 41
     - filter fence, above the register access
     - NAND2, OR2, AND2
     - word decode; bus answer
   * - 32
     - filter fence, east of the register access
     - NAND2, NOR2, OR2, AND2, OAI21, INV
     - write decode and the register's next state with its reset
   * - 39
     - filter fence, beside the results' keep gate
     - NAND2
     - window end that stores, inverted
   * - 12
     - east region, beside the count
     - NAND2, AND2, INV
     - count's window end, clear and keep terms

The cells implement, with ``t`` a top access (``top_access``), ``w`` a write
and ``b`` a bus answer (``waiting`` and ``bus_valid``), the terms below. The
request word's flops give only QN, so the decode reads the complements.

* ``a`` = word 0x08 and ``t``, from the six request word bits and ``t`` in
  six gates
* ``hold`` next = not reset and (``a`` and ``w`` ? write data bit 0 :
  ``hold``), by NOR2, NAND2, OAI21, INV and AND2
* ``response_error`` next = old next and not (``a`` and not ``b``)
* ``response_rdata[0]`` next = old next or (``a`` and not ``b`` and not ``w``
  and ``hold``)
* the stored window end ``s`` = ``sum_last`` and not ``hold``, in both
  polarities, and the count's clear ``s`` or reset or control write, in both
  polarities from the monitor's inverted clear

Release 1.1's monitor has no single window-end net (design review, finding
H3). The keep term of ``power_x`` and ``power_y`` (46 flops) is one AO32 whose
``sum_last`` pin is moved to the inverted stored window end, so the results
hold under ``hold`` and the reset still clears them. The count takes
``sum_last`` on 10 pins of its increment terms, its inverse on 4 pins, and the
clear in both polarities on 8 and 12 pins, on nets that the 86 accumulator
bits share. Each of these 34 sink pins moves to the new net of its polarity.
The accumulators keep every pin, so the sums clear at each window end under
``hold`` too. The response flops take new nets at their D pins, whose old nets
become inputs of the new gates.

The plan estimated 10 to 20 gates. The list uses 21, because a net with wiring
on M6 or above cannot take a new load: its wiring would be routed again. The
positive request word bits 2, 3 and 5, ``reg_req_write`` and its AND with
``top_access``, the monitor's clear and its inverse, and a buffered copy of
the register reset all have M6 or M7 wiring, so the list builds their
functions from QN nets and local inverters. The inverted clear comes from
``_05552_``, which has M1 to M3 wiring only, at the north end of the monitor.
Its new branch to the count is 100 um long on M4 and M5.

Before any routing, ``eco/change_netlist.py`` applies the list to release
1.3's final netlist, and the equivalence checker proves the result equal to
the new synthesis (``make eco2-preroute-equiv``), from a reset of both resets
with ``scan_en`` and ``test_mode`` at 0 and the partitions compared at their
pins. The same list without the row of ``response_error``'s D pin must come
out different (``make eco2-preroute-equiv-fault``).

Layout stage
~~~~~~~~~~~~

The ECO is a chain of scripted stages on release 1.3's final top database as
make rebuilds it, in ``build/eco2`` (``eco/result_hold_layout.mk``).

1. ``eco/hold_patch.tcl`` checks the list against the database, clears
   dont_touch on the used spares and their groups' tie nets only, moves the
   pins and writes the patched DEF. It stops on any other change of a pin.
2. A touched net is one that the list names or that a listed pin leaves (47
   nets). A touched net with wiring up to M5 loses it and is routed again (45
   nets). The two touched nets with M7 trunks, ``net51731`` and ``net47169``,
   only lose pins. ``eco/prune_wiring.py`` takes off the branches that led to
   those pins and keeps the rest shape for shape. It fails if the wiring left
   is in pieces, misses a kept pin or touches a pin that left the net.
3. ``eco/hold_route.tcl`` reads the DEF in a scratch session, makes every
   other net special with its shapes as special wires, and routes the 45 nets
   on M1 to M5. The router would otherwise move neighbours and clock trunks
   (finding H1). ``eco/hold_splice.py`` puts their wiring into the pruned DEF.
4. ``eco/hold_database.tcl`` reads that DEF as the variant's database, puts
   back dont_touch on every unused spare and tie net, and the flow writes the
   final database, DEF, netlist, parasitics and merged GDS.
5. ``eco/hold_compare.py`` compares the final DEF with release 1.3's. It fails
   on any difference of a component, pin, special net, region, group or
   untouched net, on a routed net above M5, on a pruned net with a shape the
   start lacks, on a touched net that changed on M7 to M9 or V6 to V9, and when
   the count of changed nets differs from the touched count. Three spoiled
   copies must fail it (``make eco2-compare-fault``).

No cell is added, removed, moved, resized or swapped, and no filler, repair
buffer, hold buffer or antenna diode is placed. ``net51731`` reaches the
count's keep pins from its M7 trunk through 5.6 um of M6 and two V5 cuts, and
pruning takes that branch off. M6 and V5 therefore leave the frozen layers,
with this reason in the sign-off configuration. M7 to M9 and V6 to V9 stay
frozen.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/dogwood_dfe_eco2.toml`` includes the top's locked limits unchanged,
names the spare partition's views and sign-off report in its ``[[macro]]``
and keeps the goal of at most 83,520 um2 on ``die_area_um2``. Its ``[frozen]``
table starts from release 1.3's final DEF and keeps ports, pins, pin order,
outline, clock tree and base layers, and the layers M7 to M9 and V6 to V9. Its
goals are zero cells added, removed, moved and resized, and at most 47 rerouted
nets. The loop, the ``time_error`` ports and every port group are held within
5 ps of release 1.3 by a project check on the two sign-off runs, since a goal
cannot compare two runs.

Checks
~~~~~~

The bench of the monitor alone is ``tb/error_power_monitor_tb.sv`` in the
patched copy. ``make monitor-bench`` (``eco/monitor_bench.mk``) builds it in the
simulator's compiled mode and runs its two tests, a W = 10 window and the
count's wrap at 2^16 windows, each with ``hold``, on the RTL.

``make signoff`` runs release 1.4 after the six earlier configurations:
the equivalence before routing and its fault, the layout stages, the compare
and its fault, the timing reports, the monitor's bench, the sign-off command,
and the project checks of ``eco/result_hold_checks.mk`` on the changed top
with the spare partition. These are the four-state check with ``hold`` among
the watched controls, partition identity, floorplan and scan targets, pins,
regions, scan shift with the used flop on its chain, flat timing, clock
spread, port groups against release 1.3, memory test on the final netlist, IR
maps at 1.25 times peak power, the spare check and hand-off views in
``build/handoff_eco2``, each new one with a fault run. The spare check names
the used spares from the change list, holds every other spare to release 1.3's
rules, reads dont_touch of every unused spare and tie net from the final
database, and reports the spares left by region and kind. The hand-off's
spare list of the top marks the used spares.

Release 1.5: TAP reads cut off by early block starts
----------------------------------------------------

In releases 1.0 to 1.4 a ``TAP`` read of the active set waits for the
butterfly's read of its bin slot or for a free cycle. ``partition_framing``
restarts the slot count at every block start, so with a beat in every cycle
and early block starts at every beat 16 no cycle serves a slot from 16 to 31,
the read is never answered and the AXI port hangs with it. Release 1.5 ends
such a read with an error (interface, section Tap readback). It is a change of
release 1.3's partition in metal and vias alone, on the partition's spare
cells, and release 1.4's top carries it unchanged.

Function and sources
~~~~~~~~~~~~~~~~~~~~

``partition_framing`` gives its ``early_start`` term as an output. In
``tap_readback`` a read that is waiting when an early block start enters the
tap read, and is not served by that beat (bin slot 0 serves a read of slot 0),
is cut: ``pending`` clears, and ``partition_registers`` sets
``response_valid`` and ``response_error`` in the next cycle. The response data
flop already loads 0 when neither a served read nor a register read answers,
so the cut answers 0 without a new term. A read is thus decided within 32
beats. Its slot comes within 32 beats unless an early start comes first. A
missing block start either stops the beats, which frees a cycle within six, or
is followed by a block start that restarts the slots at 0, and the slot still
comes within 32 beats of the request.

The RTL change is ``eco/tap_cut.patch``, applied after the patches of releases
1.1 and 1.4 to a copy in ``build/eco3/src``. The partition's bench gains the
run ``cut_read`` in ``tb/partition_tb.sv`` itself: it fails on ``rtl/`` and
passes on the copy (``make eco3-cut-bench``). The copy's partition is
synthesized with the partition's settings (``build/eco3/synth/synth.v``), as
the reference of the partition's sign-off equivalence.

Change list
~~~~~~~~~~~

``eco/tap_cut_changes.tsv`` lists 21 pins. The early start is the AND of
beat_start and framing_error, whose complements exist as ``_02105_`` and
``_02106_`` beside the framing's flops. The NOR2 ``remap1255`` that drove
``response_error``'s D pin computes it, and its old function moves into the
spare OAI21. Five spare cells of group 6, which stands 5 to 9 um from the
four flops concerned, do the rest:

* ``cut`` and its complement: AND2 and NAND2 of the early start and the
  pending flop's old next state ``_13709_``, which already holds the reset,
  the request and the serve term
* ``pending`` next = ``_13709_`` XOR ``cut``, by the XOR2
* ``response_valid`` next = old next or ``cut``, by the OR2
* ``response_error`` next = not (``_12650_`` or ``net1238``) or ``cut``, by
  the OAI21

Before any routing, ``eco/change_netlist.py`` applies the list to release
1.3's final partition netlist, and the equivalence checker proves the result
equal to the patched RTL (``make eco3-preroute-equiv``). The list without the
row of ``response_error``'s D pin must come out different.

Layout, views and the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The stages of release 1.4 run on release 1.3's final partition in
``build/eco3`` (``eco/tap_cut_layout.mk``). The 13 touched nets have no wiring
above M5, so nothing is pruned, and they are routed on M2 to M5 with every
other net special. The compare of release 1.4 holds every other net, every
component, pin and special net, and the layers M6 and V5 (the grid's upper
straps and the upper signal layer) to release 1.3's, with the same three
fault copies. The partition's LEF and its three timing views follow, one
corner a session, and the LEF must have release 1.3's outline and pins.

The top keeps release 1.4's final database, DEF, netlist, parasitics and
constraints byte for byte (``make eco3-top-same``), and only its GDS is merged
again with the changed partition's (``make eco3-top``).

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/butterfly_partition_eco3.toml`` includes the partition's locked
limits. Its ``[frozen]`` table starts from release 1.3's final partition DEF
and keeps ports, pins, pin order, outline, clock tree and base layers, and M6
and V5. Its goals are zero cells added, removed, moved and resized, and at
most 13 rerouted nets. ``signoff/dogwood_dfe_eco3.toml`` is release 1.4's
configuration with the changed partition's views, GDS and sign-off report. The
sign-off command refuses a start that is the final layout itself, so its
``[frozen]`` table is release 1.4's, from release 1.3's final top, and the
byte compare stands for the rest.

Checks
~~~~~~

``make signoff`` runs release 1.5 after release 1.4: the equivalence before
routing and its fault, the layout stages with the views, the compare and its
fault, the timing and area reports, both sign-off runs and the project checks
of ``eco/tap_cut_checks.mk``. These are the byte compare of the top with
release 1.4's and its fault, the ``cut_read`` run before and after the change,
the abstract compare, the spare checks of both levels with the used spares
named from their change lists, and release 1.4's checks of the top run on the
changed partition's views, netlist and sign-off run: the four-state check,
identity, floorplan and scan targets, pins, regions, scan shift, flat timing,
clock spread, port groups within 5 ps of release 1.4's run, memory test on the
final netlists, IR maps and the hand-off views, whose partition spare list
marks the five used spares.

Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Mitigation
     - Status
   * - The feedback loop closes in one cycle right behind the 765 ps samples
       input.
     - Samples are registered at the east edge first. The loop is register to
       register through one adder tree, a slice and a 16-to-1 select, placed
       in the filter's fence beside the sample registers.
     - +30.1 ps at placement with ideal clocks (Top placement 2)
   * - Each bin's four 10x10 complex multiplies crowd around the tap reads.
     - Tap pairs on two sides, all four products of an output compressed in
       one tree, and SLVT only on those paths, within 25% of all cells.
     - +69.9 ps at sign-off, 0.4% SLVT (Partition route 2)
   * - 880 bits cross the east edge and fan out to eight partitions, where M7
       competes with the grid's vias.
     - The two outer channels share the east buses. M7 keeps tracks between
       the power via columns, and the channel map is read at global route.
     - 12 gcells in the channels one track over capacity at placement
       (Top placement 2), routing not run
   * - The middle channel carries the bins, the register bus and the
       responses.
     - The register access stands at the east end of the channel and the AXI
       slave in the north-west corner, as above.
     - at most 353 routed wires at a boundary (Top placement 2)
   * - Bin-to-butterfly latency must not exceed 9 cycles.
     - Planned at 8 with the stage table above, which the testbench checks.
     - 8 cycles in the workload run
   * - Each register file input needs hold buffers, because the register
       files are clocked before their flops.
     - Pin-side keep-outs, and the tree builder's own register file branches.
     - 1,255 hold buffers, hold +10.8 ps at sign-off (Partition route 2)
   * - The VSS columns nearest the die edges stand 60 um from them. Each
       edge strip is fed from one side over 60 um, where the interior is fed
       from two sides over 50 um each. Its drop is about 1.44 times the
       interior's.
     - The top's IR map at 1.25 times peak power shows the edge strips, and
       the M8 straps are widened there if they exceed the top's share.
     - 1.31% and 1.36% at sign-off, worst in the middle of columns 0 and 2, not
       at the edge strips (Top route 2, IR maps)
   * - The register files have a typical-only timing view.
     - Their delays are derated by 10% at every corner, and the figures that
       depend on them are marked as estimates.
     - in place

Status
------

Every part of the plan has been built and run. RTL freeze was declared at
commit 0951f08, and coverage runs in CI from then on. Both levels of release
1.0 are signed off: the whole sign-off and the release run pass at both levels
from a clean checkout, and every project check passes (run record Sign-off 3).
Release 1.1 is built as planned above, and its sign-off configuration passes
on the changed top with every project check (run record ECO 1). Release 1.2,
the compact derivative, is built as planned above, and its sign-off
configuration passes with every project check (run record Compact sign-off 1).
Release 1.3, the spare cells, passes at both levels (Spare partition 1, Spare top
1). Release 1.4, the result hold, is built as planned above with the two
changes that its run found: the nets with M7 trunks are pruned, and M6 and V5
leave the frozen layers. Its sign-off configuration passes with every project
check (run record ECO 2). Release 1.5, the cut ``TAP`` read, is built as
planned above (run record ECO 3), and ``make signoff`` with all nine
configurations of releases 1.0 to 1.5 passes every step from a clean checkout
(run record Sign-off 7). The open
items are listed in the README: finding B6 at 5.6 ps against the 5 ps bound
of this plan, and two limitations of the clock distribution script found by
the independent review (R-C7 and R-C8).
