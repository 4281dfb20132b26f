Dogwood-DFE integration notes
=============================

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization
coherent receiver, and the chip places it 32 times, once for each subcarrier.
It is delivered as the hard block ``dogwood_dfe``, which holds eight instances
of the hardened partition ``butterfly_partition`` beside its own port
registers, feedback filter and control. The block has one supply (VDD and
VSS), fed from bumps on its own M9, two clocks (``core_clk`` and ``cfg_clk``)
and two asynchronous resets. Its ports, formats, latencies and registers are
specified in the Dogwood-DFE interface, and its floorplan, clocking and budgets
are derived in the Dogwood-DFE implementation plan.

This reference gives what the chip needs to place, supply, clock, reset,
configure and test the block. Every measured figure names, in a table column
or in parentheses, the title of the run record that made it. The README states
which levels are signed off and which items are open, with the commit that its
figures come from.

Outline and placement
---------------------

Both levels are ASAP7 layouts on the 7.5-track rows (0.27 um), with the core
one row inside the die on every side.

.. list-table:: Outline
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Signal layers
     - Supply layers
     - Run
   * - ``dogwood_dfe``
     - 420.00 x 225.72
     - 94,802
     - M1 to M7
     - M1, M2, M5 to M9, bumps on M9
     - Top route 3
   * - ``butterfly_partition``
     - 63.45 x 95.04
     - 6,030.3
     - M1 to M6
     - M1, M2, M5, M6, pins on M6
     - Sign-off 3

The partitions stand in two rows of four, 11.88 um apart and 11.88 um from the
north and south die edges. The top row is placed R0 and the bottom row MX, so
that the south edges of both rows face the middle channel. Partition p has
``partition_id`` = p.

.. list-table:: Partition instances (Top route 3)
   :header-rows: 1

   * - Instance
     - Column
     - Row
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - ``u_partition_0`` to ``u_partition_3``
     - 0 to 3
     - north
     - 20.112, 95.424, 170.784, 246.096
     - 118.80
     - R0
   * - ``u_partition_4`` to ``u_partition_7``
     - 0 to 3
     - south
     - 20.112, 95.424, 170.784, 246.096
     - 11.88
     - MX

The region west of the partitions holds the bins input registers, the reset
synchronizers and the AXI4-Lite slave. The region east of them, from about
x = 310 um, holds the east-edge port registers, the feedback filter and the
symbol output registers.

.. list-table:: Keep-outs
   :header-rows: 1

   * - Level
     - Layers
     - Area
     - Meaning
   * - ``dogwood_dfe``
     - M1 to M9, and the threshold-voltage implant layers
     - the whole outline
     - The chip places no cell and routes no wire over the block. Supply
       enters only at the bumps, and signals only at the edge pins.
   * - ``butterfly_partition``, inside the top
     - M1 to M6
     - the whole outline
     - The top's signals cross a partition on M7 only, and its supply on M7,
       M8 and M9.
   * - ``butterfly_partition``, inside the top
     - rows
     - a halo of 1.08 um around each instance
     - The top's standard-cell rows stop short of every partition.

Pins
----

Every signal pin of the top lies on the die edge. West and east pins are on M4
(0.084 x 0.024 um) and M6 (0.069 x 0.032 um), and north and south pins on M5
(0.024 x 0.084 um). ``core_clk`` is an M5 pin 0.192 um deep. The placer
chooses each pin's position within its interface's span, and the positions
below can move with a new layout. The LEF view gives each pin's exact
position.

.. list-table:: Top pin map (Top route 3)
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - west
     - bins in
     - ``bins_valid``, ``bins_block_start``, ``bins_data``
     - 322
     - 195 M4, 127 M6
     - y 69.0 to 186.9
   * - west
     - AXI4-Lite
     - ``s_axi_*``
     - 114
     - 66 M4, 48 M6
     - y 219.0 to 224.9, six unused bits apart (below)
   * - east
     - butterfly out
     - ``butterfly_valid``, ``butterfly_block_start``, ``butterfly_data``
     - 354
     - 205 M4, 149 M6
     - y 0.8 to 224.9
   * - east
     - error block in
     - ``freq_error_valid``, ``freq_error_block_start``,
       ``freq_error_data``
     - 354
     - 202 M4, 152 M6
     - y 1.0 to 224.5
   * - east
     - samples in
     - ``samples_valid``, ``samples_data``
     - 89
     - 53 M4, 36 M6
     - y 98.3 to 144.5
   * - east
     - time-domain error out
     - ``time_error_valid``, ``time_error_data``
     - 89
     - 53 M4, 36 M6
     - y 81.9 to 142.0
   * - north
     - symbols out
     - ``symbols_valid``, ``symbols_data``
     - 81
     - M5
     - x 407.1 to 419.1
   * - south
     - clocks and resets
     - ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n`` and ``core_clk``
     - 4
     - M5
     - x 15.3, 16.5, 17.4 and 164.8
   * - south
     - test controls
     - ``test_mode``, ``scan_en``
     - 2
     - M5
     - x 176.6 and 298.5
   * - south
     - scan chains
     - ``scan_in``, ``scan_out``
     - 72
     - M5
     - x 12.2 to 407.3
   * - over the die
     - supply
     - ``VDD``, ``VSS``
     - 2
     - M9, at the bumps
     - see Power

The ``samples_*`` and ``time_error_*`` pins are held to the span of the
feedback filter on the east edge, and the ``symbols_*`` pins to the span of
the symbol output registers at the east end of the north edge. ``core_clk``
enters at the foot of the middle vertical channel between partition columns
1 and 2. The six AXI4-Lite bits that the slave never reads or drives
(``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, unread, and
``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, always 0) stand apart on the west
edge, at y 0.8 to 1.0 um and 124.7 to 125.1 um. They can be left unconnected
or tied, because the slave decodes word addresses and answers only OKAY or
SLVERR.

The partition's pins concern the chip only through the top's grid, which meets
its M6 supply pins (see Power). Its signal pins are all on M5.

.. list-table:: Partition pin map (LEF of Partition route 2)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - south
     - ``bins_*`` (42), register bus request ``reg_req_*`` (50) and response
       ``reg_rsp_*`` (34), ``partition_id`` (3), ``rst_n``, ``core_clk`` at
       the middle of the edge, ``scan_en``, ``test_mode``, ``scan_in`` (4),
       ``scan_out`` (4)
     - 141
   * - north
     - ``butterfly_*`` (46), ``freq_error_*`` (46)
     - 92
   * - across the outline
     - ``VDD`` and ``VSS``, 18 M6 straps each
     - 2

Clock ports
-----------

Both clocks enter on the south edge and come from one source outside the
block.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func`` and ``capture``
     - ``shift``
     - Pin on the south edge
     - Pin capacitance, slow view
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
     - x 164.84 um
     - 2.30 fF
   * - ``cfg_clk``
     - 425 MHz (2.352 ns), divided by 2 from the source of ``core_clk``
     - 100 MHz (10 ns), in phase with ``core_clk``
     - x 15.28 um
     - 0.62 fF

The pins and capacitances are those of the hand-off's LEF and Liberty views of
Top route 3 (Sign-off 3), where each clock port drives a single buffer. Every
rising edge of ``cfg_clk`` must coincide with a rising edge of ``core_clk``.
The two edges may be offset at the block's ports, which stand 149.6 um apart,
by at most 20 ps either way, at every corner and in every mode. The block's
constraints add that offset to the uncertainty of every path between the two
clocks in both directions (55 ps for setup and 28 ps for hold, against 35 ps
and 8 ps within one clock), and those paths are timed as synchronous paths. A
larger offset is not covered by the block's timing.

In ``shift`` the chip must drive ``cfg_clk`` at the period of ``core_clk``
and in phase with it, which means bypassing its divider. The top's scan chains
hold flops of both clocks and shift correctly only when both clocks have the
same edges.

Inside the block, ``core_clk`` runs from its port through two buffers up the
middle vertical channel to the root of an H-tree, whose arms and leaves bring
it to the eight partition clock pins. Trunks from the arms carry it into the
west region and into the east region, where it ends at a tap in the west
region, a tap in each quarter of the east region and a tap in the feedback
filter's fence. The clock gates hang on the east trunk. ``cfg_clk`` runs from
its port through a trunk of its own. Repeaters stand at most 75 um apart on
every trunk and arm, and the register trees start below the taps, the gates
and the ``cfg_clk`` trunk. Every register group, ``cfg_clk`` and the
partitions' flops included, is balanced to one mean arrival at the slow and
the fast corner, the partitions' flops through the clock latency of the
partition's timing view (Top route 3). Port budgets count from the mean clock
arrival at the block's registers (see Port timing), and that arrival lies
later than the clock port by the clock insertion delay below.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - ``core_clk``, mean arrival at the registers, sign-off
     - 321.3
     - 242.7
     - 198.6
     - Sign-off 3
   * - ``cfg_clk``, mean arrival at the registers, sign-off
     - 328.6
     - 244.0
     - 194.8
     - Sign-off 3
   * - ``core_clk`` port, delay and slew of the assumed driver
     - 7.2, 18.6
     - 5.4, 13.0
     - 4.2, 10.2
     - Sign-off 3
   * - ``cfg_clk`` port, delay and slew of the assumed driver
     - 1.4, 8.5
     - 1.0, 5.9
     - 0.8, 4.5
     - Sign-off 3
   * - ``core_clk`` port registers, largest offset from their mean
     - 26.6
     - 15.5
     - 9.6
     - Sign-off 3
   * - ``cfg_clk`` port registers, largest offset from their mean
     - 73.4
     - 51.7
     - 39.5
     - Sign-off 3
   * - ``core_clk``, mean arrival over every register of the extracted block
     - 330.1
     -
     - 197.3
     - Clock spread
   * - any register of the whole block, offset from that mean
     - 35.5
     -
     - 10.9
     - Clock spread
   * - ``cfg_clk`` mean arrival, offset from that mean
     - 1.7
     -
     - 2.6
     - Clock spread
   * - ``core_clk``, clock tree path in the timing views
     - 283.2 to 347.4
     - 220.1 to 258.1
     - 184.6 to 211.0
     - Sign-off 3
   * - ``cfg_clk``, clock tree path in the timing views
     - 252.7 to 352.8
     - 192.0 to 263.3
     - 155.9 to 210.5
     - Sign-off 3

Sign-off's mean arrival counts from the input of the ``BUFx2_ASAP7_75t_L`` that
the constraints place ahead of every input, the clock ports among them, and
includes the 5% late derate. That driver alone takes the delay given in the
table, into the pin capacitance above. The timing views are written without a
driving cell and give their clock tree paths from the pin, here at a rising
input slew of 20 ps. The chip's own clock driver and slew take the place of
both. Without the driver's delay, sign-off's mean lies inside the views' range
for both clocks at every corner.

The whole block's figures come from its extracted layout with the partitions'
flops included, at the slow and the fast corner only (Clock spread). The
partitions hold most of the registers and set that mean. Sign-off reads the top
alone, with the partitions as timing views. The limit on the offset of any
register and of any ``core_clk`` port register from the block's mean is 58.8 ps
(5% of the period), and so is the limit on the offset of the ``cfg_clk`` mean
from it. A ``cfg_clk`` port register may lie 117.6 ps from the ``cfg_clk``
mean.

Port timing
-----------

Port budgets count from the mean clock arrival of the port's clock at the
block's registers, the sign-off command's convention. A budget outside the
block is thus counted from the clock port plus the insertion delay of the
table above, and the chip's clock tree must deliver each neighbor's clock
against that arrival. The time left inside covers clock-to-output, logic and
wire. The functional budgets are the requirements', and the derivation is in
the Dogwood-DFE implementation plan (section Port budgets).

.. list-table:: Port budgets, ``func`` and ``capture`` (ps)
   :header-rows: 1

   * - Interface
     - Clock
     - Direction
     - Delay outside, max
     - Left inside after uncertainty
   * - bins in
     - ``core_clk``
     - input
     - 530
     - 611
   * - butterfly out
     - ``core_clk``
     - output
     - 590
     - 551
   * - error block in
     - ``core_clk``
     - input
     - 590
     - 551
   * - samples in
     - ``core_clk``
     - input
     - 765
     - 376
   * - time-domain error out
     - ``core_clk``
     - output
     - 765
     - 376
   * - symbols out
     - ``core_clk``
     - output
     - 470
     - 671
   * - AXI4-Lite
     - ``cfg_clk``
     - input and output
     - 1,176 (50%)
     - 1,141
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - input and output
     - 588 (50%)
     - 553

In ``shift`` every port has 5,000 ps (50% of 10 ns) outside. The minimum delay
is 0 at every port in every mode. The block's timing assumes a
``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output. The Liberty
views are written without a driving cell, so their arcs start at the port and
the chip adds its own drivers.

``core_rst_n`` and ``cfg_rst_n`` carry no budget. Each is bounded inside the
block to one period of its own clock from the port (1,176 ps and 2,352 ps, and
10 ns in ``shift``), without clock latency and without a hold check, because
both are asynchronous in ``func``.

The top's sign-off meets every budget at every corner, against the partitions'
timing views, with a worst setup slack of +14.6 ps at the slow corner and a
worst hold slack of +13.1 ps at the fast corner over all paths of the top, in
every mode (Sign-off 3). Flat timing of the whole block, with the partition's
netlist and parasitics under each instance, meets every budget in every mode at
both corners on sign-off's files of Sign-off 3, with a worst setup slack of
+14.6 ps at the slow corner and a worst hold slack of +10.8 ps at the fast
corner (Flat timing).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. They can be
asserted at any time and released in any order. Each is synchronized in its
own domain by two stages and then used synchronously. The domain's clock must
therefore run while its reset is asserted, or start before it is released, for
the registers to take their reset values. At power-up the testbench holds both
resets low for 16 ``core_clk`` cycles with both clocks running and releases
them together. It also applies ``core_rst_n`` alone for 4 and 12 ``core_clk``
cycles and ``cfg_rst_n`` alone for 2 and 3 ``cfg_clk`` cycles, in mid-traffic.
Shorter pulses have not been simulated at the top.

The core reset acts at once and is held for three ``core_clk`` cycles after
the synchronizer releases it. Each region of the top and each partition then
takes it through registers of its own, so the core domain's reset lasts at
least four ``core_clk`` cycles however short the pulse at the port, and the
``cfg_clk`` domain always sees it. The cycle counts below are from the
testbench runs named, on the RTL and on the final netlist of Sign-off 2,
counted in ``core_clk`` cycles from the edge of the reset port.

.. list-table:: Core reset and start-up
   :header-rows: 1

   * - Event
     - Behavior at the ports
     - Measured (run ``core_reset`` or ``reset_access``, Sign-off 2)
   * - ``core_rst_n`` falls
     - Every stream valid output is low from the next ``core_clk`` edge and
       stream inputs are ignored. The AXI ready outputs fall once the
       ``cfg_clk`` domain sees the reset. An access in service is answered
       once with SLVERR and read data 0.
     - SLVERR 5 cycles after the fall
   * - ``core_rst_n`` rises
     - The top leaves reset after the synchronizer and the stretch, and each
       partition two cycles after the top's east modules. Every register holds
       its reset value.
     -
   * - first AXI access
     - An access presented in the first ``cfg_clk`` cycle after the reset, as
       that domain sees it, has ended is accepted and completes normally.
     - accepted 9 cycles after the rise, whether presented during the reset or
       just after it
   * - tap initialization
     - Each partition writes both tap sets to Hxx = Hyy = 1 and Hxy = Hyx = 0
       for 32 cycles, with ``UPDATE_STATUS.init_busy`` set. A ``TAP`` read
       waits for it.
     - a ``TAP`` read answered with the initial tap 61 cycles after the rise
   * - first block
     - The partitions ignore bins until a beat with ``bins_block_start``,
       which starts block 0. Error blocks still in flight from before the
       reset are dropped and counted.
     -
   * - configuration
     - Software writes ``ERROR_OFFSET`` (the neighbor's round trip),
       the step sizes and ``DECISION_AMPLITUDE`` where their reset values do
       not serve, then sets ``UPDATE_CONTROL.enable`` and
       ``DFE_CONTROL.update_enable``.
     -

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
     - Measured (Sign-off 2, ``core_clk`` cycles)
   * - ``core_rst_n``
     - Datapath, configuration, status, counters and feedback taps return to
       their reset values, and tap initialization follows, as in the table
       above. The ``cfg_clk`` domain keeps its state, and its AXI ready
       outputs are low while it sees the core domain in reset.
     - as above
   * - ``cfg_rst_n``
     - The AXI slave returns to idle, its ready and response valid outputs
       fall, and an accepted access is abandoned without a response. The
       core domain keeps running on its configuration. A request that the
       core side is still serving is finished there and its response
       discarded, and the ready outputs stay low until the core side is idle.
       A write that had reached the core side takes effect.
     - A new read was accepted 14 cycles after it was presented (run
       ``cfg_reset``). After a reset that cut a ``TAP`` read waiting for
       memory BIST, the next read was accepted 1,445 cycles after the BIST
       start.

The exact rules are those of the Dogwood-DFE interface (section Clocks and
resets). In ``capture`` and ``shift``, ``test_mode`` bypasses the
synchronizers, and each reset port drives its domain's reset directly. The
tester then holds both resets as static controls.

Register access
---------------

Software reaches the top's registers at 0x0000 to 0x00ff, all partitions at
once through the broadcast window 0x7000 to 0x7fff (a write reaches every
partition, and a read is answered by partition 0), and partition p at
0x8000 + 0x1000 p. The register map is in the Dogwood-DFE interface (section
Register map). The AXI4-Lite slave handles one access at a time, and every hop
of an access across the die is registered at both ends. Read latency is counted from the cycle in which
the slave accepts the address to the cycle in which the response is taken,
with RREADY held high.

.. list-table:: Read latency
   :header-rows: 1

   * - Access
     - ``cfg_clk`` cycles
     - Run
   * - top register
     - 4
     - the testbench's ``readback`` test on the RTL with reads of
       ``FEEDBACK_STEP`` added, as the Dogwood-DFE implementation plan
       records (section Register access)
   * - partition register
     - 6 (12 ``core_clk`` cycles)
     - ``readback``, RTL and final netlist, Sign-off 2
   * - ``TAP`` read of the active set while bins flow
     - the wait for the bin slot (up to 32 beats) plus 11 to 12 ``core_clk``
       cycles
     - ``readback``, Sign-off 2

A ``TAP`` read of the shadow set is served at once, as the Dogwood-DFE
interface states (section Tap readback). Write latency has not been measured.

From release 1.5, a ``TAP`` read of the active set that an early block start
cuts off answers SLVERR with data 0 (Dogwood-DFE interface, section Tap
readback). The partition's ``FRAMING_COUNT`` then shows the cause, and the read
can be repeated once blocks arrive whole. Releases 1.0 to 1.4 leave such a
read unanswered, and the AXI port with it, for as long as early block starts
keep the butterfly's reads short of the requested bin slot.

Memory BIST
-----------

Each partition has one March C- controller that tests its six register files
in parallel through their collars, 48 macros in the block. BIST is started
and read out over AXI4-Lite. During the test a partition accepts no bins and
cancels every selection and update without counting them. No butterfly beats
leave the block while partition 0 is under test, and the Dogwood-DFE interface
(section Latency) states what a partition tested alone gives. The March takes
1,408 ``core_clk`` cycles (128 addresses, one write element and five elements
of two cycles each, as the controller's RTL is written), and both tap sets are
then initialized again. Adapted taps are lost. The procedure below is the one
that the testbench's ``bist`` run follows.

.. list-table:: BIST procedure
   :header-rows: 1

   * - Step
     - Purpose
     - Access
     - Expected
   * - 1
     - wait for initialization after reset
     - read ``UPDATE_STATUS`` (0x800c + 0x1000 p) in each partition
     - bit 1 ``init_busy`` and bit 3 ``bist_busy`` are 0
   * - 2
     - start every partition
     - write 1 to ``BIST_CONTROL`` through the broadcast window (0x7024)
     - ``UPDATE_STATUS`` reads 0x8 (0xc if set B was active), ``BIST_STATUS``
       reads 0
   * - 3
     - poll each partition
     - read ``BIST_STATUS`` (0x8028 + 0x1000 p) until bit 0 ``done`` is 1
     - ``done`` rises after the March
   * - 4
     - check the result
     - the same read
     - 0x00003f03 in every partition
   * - 5
     - wait for tap initialization
     - read ``UPDATE_STATUS`` in each partition
     - 0 (set A active, both sets at their initial taps)
   * - 6
     - restart bins
     - a beat with ``bins_block_start``
     - block 0 starts

``BIST_STATUS`` = 0x00003f03 means done (bit 0), all six macros passed (bit
1), and the pass bit of each macro set (bits 8 to 13, in order tap set A low
and high, tap set B low and high, history, error). A cleared bit among 8 to 13
names the failing macro. A read through the broadcast window returns partition
0's status alone, so each partition is read in its own window. A second start
while the test runs is ignored.

The expected result was seen in every partition, with all 48 macros passing,
in the runs below. The partitions were polled in turn, and ``done`` was seen
1,416 to 1,556 ``core_clk`` cycles after the start in each.

.. list-table:: BIST runs
   :header-rows: 1

   * - Netlist
     - Result
     - Run
   * - RTL, and the final netlist from four start states
     - 48 of 48 passed
     - Sign-off 2
   * - final netlists of both levels together
     - 48 of 48 passed, no unknown bit in any ``BIST_STATUS`` read
     - Memory test 1

These runs use the project's simulation models of the register files. They
show the controller, collars and access path working, not the memory itself,
and they are untimed. The test at 850 MHz is left to static timing.

Scan and test
-------------

The block has full scan with clock gating. Four test ports set the mode and
carry 36 scan chains, four of the top and four of each partition.

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``test_mode``
     - 1
     - 0 in ``func``, 1 in ``capture`` and ``shift``. Opens every clock gate
       and bypasses the reset synchronizers.
   * - ``scan_en``
     - 1
     - 1 in ``shift`` only
   * - ``scan_in``
     - 36
     - chain inputs
   * - ``scan_out``
     - 36
     - chain outputs, with no function in ``func``

.. list-table:: Test modes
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
     - 10 ns, in phase

In ``func`` every test port must be held at 0. Every flop of the block is on a
chain except the four stages of the two reset synchronizers, 14,991 flops in
all. Chains 0 to 3 belong to the top, and chain 4 + 4p + i is chain i of
partition p, whose ports connect straight to the top's with no flop between.

.. list-table:: Scan chains (Scan shift 1, Sign-off 2)
   :header-rows: 1

   * - Level
     - Chains and ports
     - Flops in chains 0 to 3 of the level
     - Inverting
   * - top, own flops
     - 0 to 3
     - 645, 646, 646, 646
     - chain 0
   * - ``u_partition_0``
     - 4 to 7
     - 387, 388, 388, 388
     - chain 4
   * - ``u_partition_1``
     - 8 to 11
     - 387, 388, 388, 388
     - chain 8
   * - ``u_partition_2``
     - 12 to 15
     - 387, 388, 388, 388
     - chain 12
   * - ``u_partition_3``
     - 16 to 19
     - 387, 388, 388, 388
     - chain 16
   * - ``u_partition_4``
     - 20 to 23
     - 387, 388, 388, 388
     - chain 20
   * - ``u_partition_5``
     - 24 to 27
     - 387, 388, 388, 388
     - chain 24
   * - ``u_partition_6``
     - 28 to 31
     - 387, 388, 388, 388
     - chain 28
   * - ``u_partition_7``
     - 32 to 35
     - 387, 388, 388, 388
     - chain 32

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The scan flops give only
an inverted output, so each flop inverts the data that it passes on, and the
chains with an odd number of flops return their input inverted. A full load
takes 646 shift cycles. A scan shift simulation of the final netlists of both
levels flushes 2,048 random bits through every chain and finds all 36 following
their input at these lengths and polarities (Scan shift 1, and again from a
clean checkout in Sign-off 2).

The hand-off holds no test patterns. ``capture``, the change of ``scan_en``
between shift and capture, and fault coverage have not been simulated or
measured. The timing of both test modes is in the block's sign-off.

Power
-----

Power is read at the typical corner (0.70 V) on the peak workload, full-rate
random QPSK with the butterfly and feedback tap updates enabled. The
partition's power comes from its own bench's workload run, and the top's
sign-off counts each of the eight instances at that figure, because the top's
own run dilutes the partitions' activity with reset, configuration and
readback (16.81 mW a partition in Sign-off 2). The register files' power is the
requirement's estimate (2.0 mW for a 64x64 and 2.6 mW for a 128x64 at full
rate on both ports), and every power and drop figure here is an estimate.

.. list-table:: Power on the peak workload, typical corner
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - whole block
     - 169.71 mW, 242 mA (estimate)
     - Sign-off 3
   * - one partition
     - 20.15 mW, of which 13.47 mW in its six register files (estimate)
     - Sign-off 3
   * - eight partitions
     - 161.19 mW (estimate)
     - Sign-off 3
   * - top's own cells
     - 8.53 mW
     - Sign-off 3
   * - whole block at 1.25 times peak power
     - 212.1 mW, 303 mA (estimate)
     - from Sign-off 3

Bump map
~~~~~~~~

Bumps stand on a 50 um area array centered on the die, nine columns by five
rows, and columns alternate between VDD and VSS with VDD on both outer
columns. The block draws no pad. Under each column four M9 straps, 2 um wide
on a 4.4 um pitch and centered on the column, run north and carry the
column's net. The rule deck allows M9 no wider than 2 um, so the straps take
15.2 um of the 16 um landing pad between them. The package's landing pads must
land on these straps at the positions below. Sign-off feeds each bump at five
points on each of its four straps, at the row and 2.5 um and 5 um north and
south of it, 20 points a bump.

.. list-table:: Bump array (die 420 x 225.72 um, Top route 3)
   :header-rows: 1

   * - Net
     - Bump columns, x (um)
     - M9 straps, x (um)
     - Straps, y (um)
     - Bumps
   * - VDD
     - 10, 110, 210, 310, 410
     - 2.4 to 4.4, 6.8 to 8.8, 11.2 to 13.2 and 15.6 to 17.6 under the column
       at 10, and the same at each column 100 um further east
     - 4.27 to 222.27
     - 25
   * - VSS
     - 60, 160, 260, 360
     - 52.4 to 54.4, 56.8 to 58.8, 61.2 to 63.2 and 65.6 to 67.6 under the
       column at 60, and the same at each column 100 um further east
     - 1.27 to 225.27
     - 20

Every column has bumps in the rows y = 12.86, 62.86, 112.86, 162.86 and
212.86 um. Each of the 32 copies must be placed so that these positions fall
on the package's bump grid, with the nets as given.

Grid
~~~~

The top's grid carries the supply from the M9 straps east and west on M8 and
down to the partitions on M7. Its own regions and channels have the
partition's lower grid.

.. list-table:: Top grid (Top route 3)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing in the pair (um)
     - Pitch of the pair (um)
     - Where
   * - M9
     - north
     - 2.0
     -
     - 4.4 between the four straps of a column, 100 for each net, 50 between
       nets
     - under the bump columns
   * - M8
     - east
     - 2.0
     - 1.0
     - 6.0
     - the whole die, VSS from y = 1.27 um and VDD from y = 4.27 um
   * - M7
     - north
     - 0.544
     - 0.544
     - 10.759 (one seventh of the column pitch), two pairs side by side
     - the whole die, VSS from x = 5.809 and 7.985 um and VDD from x = 6.897
       and 9.073 um, so that two pairs stand over the middle of each partition
   * - M6
     - east
     - 0.288
     - 0.096
     - 5.4
     - top's regions and channels
   * - M5
     - north
     - 0.12
     - 0.072
     - 2.7
     - top's regions and channels
   * - M1, M2
     - east
     - 0.018
     -
     - 0.54
     - along the rows of the top's regions and channels

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing in the pair (um)
     - Pitch of the pair (um)
     - Where
   * - M6
     - east
     - 0.288
     - 0.096
     - 5.4
     - 18 pairs across the whole width (x 0.27 to 63.18), the supply pins
   * - M5
     - north
     - 0.12
     - 0.072
     - 2.7
     - across the rows and over the register files, joined to their M4 rails
   * - M1, M2
     - east
     - 0.018
     -
     - 0.54
     - along the rows

All eight partition instances are one layout, so the partition's grid and
supply pins are the same in every instance, and the partition's own drop
analysis stands for each. The top meets each instance's M6 pins from its M7
straps, through via arrays of 0.544 x 0.288 um where a strap crosses a pin of
its own net. Eleven VDD and eleven VSS straps cross every partition (floorplan
of Top route 3). They lie within 0.05 um of the same positions in every
instance, VDD at x = 8.30 um and 10.48 um plus multiples of 10.759 um from the
partition's west edge and VSS 1.09 um west of each. In columns 2 and 3 one more
VSS strap overlaps the east edge and takes a via 0.04 um wide on each VSS pin,
72 in all.

IR drop
~~~~~~~

The requirement allows 19 mV of static drop on each rail at 1.25 times the
power of the peak workload. The drops of the two levels add, and the limit is
shared as 1.40% of 0.70 V for the top (bumps to partition pins) and 0.75% for
the partition (pins to cells). Static drop is linear in the currents, and the
drop at 1.25 times the power is 1.25 times the drop measured at the workload's
power.

.. list-table:: Worst static drop (estimate)
   :header-rows: 1

   * - Level
     - Rail
     - At measured power (mV)
     - Share of 0.70 V
     - Limit of the share
     - 1.25 times (mV)
     - Worst at
     - Run
   * - top
     - VDD
     - 8.53
     - 1.22%
     - 1.40%
     - 10.66
     - ``u_partition_0``
     - Sign-off 3
   * - top
     - VSS
     - 9.07
     - 1.30%
     - 1.40%
     - 11.34
     - ``u_partition_6``
     - Sign-off 3
   * - partition
     - VDD
     - 1.55
     - 0.221%
     - 0.75%
     - 1.94
     - tap set B high register file
     - Sign-off 3
   * - partition
     - VSS
     - 1.55
     - 0.222%
     - 0.75%
     - 1.94
     - a clock leaf buffer
     - Sign-off 3
   * - both, added
     - VDD
     -
     -
     -
     - 12.60 (limit 19)
     -
     - Sign-off 3
   * - both, added
     - VSS
     -
     -
     -
     - 13.29 (limit 19)
     -
     - Sign-off 3

The top's own cells drop at most 5.52 mV on VDD and 5.57 mV on VSS, at clock
buffers in the middle channel (Sign-off 3). The maps below give the drop of
each rail at 1.25 times the power, in bins of about 2 um, from the sign-off
runs of Sign-off 3. The analysis sees each partition instance of the top, and
each register file of the partition, at one node, which shows as one marked
bin inside an empty outline. The red mark on the color bar is the level's
share.

.. figure:: ../runs/ir_top_VDD.png

   Top, VDD, at 1.25 times the power of Sign-off 3

.. figure:: ../runs/ir_top_VSS.png

   Top, VSS, at 1.25 times the power of Sign-off 3

.. figure:: ../runs/ir_partition_VDD.png

   Partition, VDD, at 1.25 times the power of Sign-off 3

.. figure:: ../runs/ir_partition_VSS.png

   Partition, VSS, at 1.25 times the power of Sign-off 3

The analysis feeds each bump as an ideal source. The drop in the package and
the bumps comes on top and is the chip's. Current density and dynamic drop are
not analyzed.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final databases
into one folder with a manifest, and ``make handoff-check`` fails on a missing
view or on pins that differ between the Liberty, LEF and netlist of a level.
The chip owner receives the following for the partition and for the top.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the final layout with every pin drawn in metal, the top's with the
       partitions' GDS merged in
   * - LEF
     - the abstract, the top's with its VDD and VSS pins on the M9 landing
       areas of its bumps (the part of each of the four 2 um straps under each
       16 um pad, 100 areas for VDD and 80 for VSS)
   * - Liberty
     - slow, typical and fast, each written from the final database in a
       session of its own, with propagated clocks and no driving cell
   * - netlist
     - Verilog of the final layout, with scan
   * - SPEF
     - parasitics from the sign-off run of the same netlist
   * - SDC
     - the top's constraints for ``func``, ``capture`` and ``shift`` at each
       corner, as plain SDC with the clock arrival written as numbers

The grid description is the section Power above, and the IR maps are those
shown there. The file list, with the commit and final databases that each view
comes from, is in the manifest. The hand-off of the final layouts was built and
checked after the release runs of Sign-off 3, from the top of Top route 3 and
the partition of Partition route 2.

The register files are the ASAP7 platform's ``fakeregfile`` abstracts, which
have no layout. In the GDS they are empty cells of their names, and the chip
owner must supply their layout. Their timing rests on a typical-only view
derated by 10% at every corner, and their power on the requirement's
estimates, so every figure that depends on them is an estimate. The
partition's Liberty views give a clock tree path of 132 to 187 ps at the slow
corner, 96 to 134 ps at the typical corner and 75 to 104 ps at the fast corner
(Partition route 2).

Release 1.1
-----------

Release 1.1 adds the error power monitor of the Dogwood-DFE interface (section
Error power monitor) to the top. Its registers are the top's offsets 0x010 to
0x01c, which answered SLVERR in release 1.0. The change is a functional ECO on
release 1.0's routed top, so the block's outline, ports, pin shapes and pin
order, the bump map, the grid and the partition's GDS, abstract and timing
views are those of release 1.0. The top's own views change: its GDS, netlist,
SPEF, abstract and Liberty views come from the ECO's final database, and
``make handoff`` builds them into ``build/handoff_eco1`` with the partition's
unchanged views (``make signoff`` builds this folder after release 1.0's).

The monitor reads the beats as they leave the ``time_error`` port registers
through one buffer beside each register, and its flops hang on a clock branch
of their own below the filter's tap. The port timing of release 1.0 holds: the
worst slack of the ``time_error_*`` outputs and of the filter's loop moved by
at most +13.2 ps and never down (ECO 1), and the port registers' skew stays
within the plan's bound. The top's own cells add 0.95 mW at the workload, 170.66 mW
for the block with its partitions, and the static drop stays at 1.22% and
1.30% (ECO 1).

Release 1.2
-----------

Release 1.2 is a compact derivative of the block, ``dogwood_dfe_compact``,
with the function, ports, registers and timing budgets of release 1.1. Its
outline is one bump pitch narrower, and the chip owner sees the following
differences.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - die
     - 420.00 x 225.72 um, 94,802 um2
     - 370.00 x 225.72 um, 83,516 um2 (11.9% less)
   * - bump columns
     - 9, at 10, 60, ... 410 um, VDD on both outer columns
     - 8, at 10, 60, ... 360 um, VDD at 10, 110, 210 and 310 um
   * - bumps
     - 25 VDD, 20 VSS
     - 20 VDD, 20 VSS
   * - west pins
     - at x = 0
     - same positions
   * - east pins
     - at x = 420 um
     - at x = 370 um, same y
   * - south pins
     - at y = 0
     - same x over the partitions; the top's own scan pins east of the
       array (``scan_in[1]`` to ``scan_in[3]``, ``scan_out[0]`` to
       ``scan_out[3]``) in the same order between x = 310.86 and 363.09 um
   * - north pins (``symbols_*``)
     - over the symbols fence, x = 407.1 to 419.1 um
     - 50 um west, over the symbols fence
   * - hand-off folder
     - ``build/handoff_eco1``
     - ``build/handoff_compact``

The pin table is ``flow/dogwood_dfe_compact/pins.txt``, generated from
release 1.0's final DEF by ``scripts/compact_pins.py``. The block must be
placed R0 or MX. Its pin edges already require that, and with an even count
of bump columns a mirror in x would move the VDD columns onto VSS columns,
which would need a second bump map on the chip.

The partition's GDS, abstract and timing views are release 1.0's, and the grid
over every partition is unchanged. The top's own views come from the
derivative's final database. Its power, static drop and port timing are given
in the README's release 1.2 table with their run (Compact sign-off 1).

Release 1.3
-----------

Release 1.3 is the compact block of release 1.2 laid out again with spare
cells in the base layers of both levels, so that a later change of its logic
can be made in metal and vias alone. Its function, ports, registers, timing
budgets, outline, pin table, bump map and grid are those of release 1.2, and
it is placed R0 or MX only, as release 1.2 is.

The partition of release 1.3 is a different layout of the same module,
``butterfly_partition``, with release 1.0's outline, pins, supply pins and
grid. Its abstract therefore differs from release 1.0's only in its
obstructions, while its GDS, netlist, parasitics and timing views are its own.
The top of release 1.3 is built with this partition alone, and its GDS
carries it merged.

Spare cells stand in groups of 12 in one row: a tie-low cell, NAND2, NOR2,
INV, BUF, XOR2, AOI21, OAI21, AND2 and OR2 gates, a tie-high cell and one scan
flop (``SDFHx1``), all LVT. The groups are placed so that every synthesized
logic cell in the partition's logic strip and in the top's regions and fences
has a spare of each kind within 25 um, measured Manhattan, and a check holds
each final layout to it. The Dogwood-DFE implementation plan (section
Release 1.3: spare cells for metal-only changes) gives the masters, the radius
and the count. The scan chains of both levels hold the spare flops, so their
lengths differ from the table Scan chains above, and the run records of
release 1.3 give them.

The hand-off folder of release 1.3 holds the views of both levels and two
spare lists, ``spares/butterfly_partition.tsv`` and ``spares/dogwood_dfe.tsv``,
one line a spare cell of the level, in that level's coordinates. The
partition's list holds for each of its eight instances. Each line gives the
instance, the master, the placement origin in um, the region (``core`` in the
partition), the clock of a flop, and a flop's chain (0 to 3 at its level) and
place in it, counted from 1 at ``scan_in``. The Dogwood-DFE implementation plan
(section Release 1.3: spare cells for metal-only changes) describes the
columns.

A metal-only change uses a group near the logic that it changes. The gates'
inputs and the flop's D sit on the group's tie-low net
(``spare_<group>_tie_low``) and the gate outputs are open. To use a gate, the
change cuts the inputs that it needs from the tie-low net, connects them and
the output to the fix, and leaves the unused inputs tied. The tie-high output
is open and gives a constant 1. A spare flop is already on a scan chain, its
SE on ``scan_en`` and its CLK on a balanced leaf of the clock of its place
(``core_clk``, or ``cfg_clk`` beside the AXI fence and beside the ``cfg_clk``
reset synchronizer). Taking it into use means cutting D from the tie-low net,
connecting D to the fix and adding the fix's loads to its QN net, which stays
on the chain. The flop has no reset pin, since the block resets synchronously,
so a reset term must be built in front of D from the group's gates. The
spare gates, tie cells and tie-low nets are dont_touch in the final database,
and a change clears it on the cells it uses. A change in the partition's
layout changes all eight instances.

Release 1.4
-----------

Release 1.4 is release 1.3 with the result hold of the error power monitor
(``ERROR_POWER_HOLD`` at top offset 0x020, interface section Result hold),
made in metal and vias alone. Its partition is release 1.3's spare partition,
unchanged. Its top has release 1.3's cells in their places, its clock tree,
pins, outline, bump map and grid. Masks M1 to M6 and V1 to V5 differ from
release 1.3's, and M7 to M9 and V6 to V9 are the same. Its ports and timing
budgets are release 1.3's.

Firmware that reads the monitor's results uses this sequence:

#. write 1 to ``ERROR_POWER_HOLD``
#. read ``ERROR_POWER_COUNT``, ``ERROR_POWER_X`` and ``ERROR_POWER_Y``, once
   each
#. write 0 to ``ERROR_POWER_HOLD``

The three values then belong to one window, the last one stored before the
hold took effect, and a window that ends while ``hold`` is 1 is not stored or
counted. The windows and their sums go on under ``hold``, so the first window
stored after the release holds that window's errors alone. A write to
``ERROR_POWER_CONTROL`` restarts the monitor whatever ``hold`` is, and leaves
``hold`` set. A core reset clears ``hold``, and a ``cfg_clk`` reset alone does
not, so firmware that resets only the ``cfg_clk`` domain writes 0 to
``ERROR_POWER_HOLD`` afterwards if it needs the results to move again. The
sequence of release 1.1 (count, results, count again) still works with
``hold`` left at 0.

The hand-off folder of release 1.4 (``build/handoff_eco2``) holds the views of
both levels and the two spare lists. The top's list has a last column
``used``, ``yes`` for the 22 spare cells that release 1.4 uses and ``no`` for
the rest. The partition's spares are all unused. The Dogwood-DFE
implementation plan (section Release 1.4: result hold by metal-only ECO) lists
the groups used and the nets changed.

Sign-off and open items
-----------------------

Sign-off of a level covers the checks of the project's sign-off command, with
the scan shift simulation, the four-state simulation after reset and the flat
timing of the hierarchy. The following are outside it:

* the package, the bumps and power analysis beyond the static drop above
* crosstalk in timing
* antenna rules, which ASAP7 does not have
* test pattern generation and fault coverage

DRC on ASAP7 is judged against a stock block of the kit, and allows no class of
error beyond those that such a block shows. It runs on a sample of the die's
windows, 36 of 70 at the partition and 194 of 966 at the top (Sign-off 3). The
4 um M9 strap of Top route 2 broke the deck's 2 um limit on M9 width outside
the windows that Sign-off 2 sampled, and the final layout has four straps of
2 um under each pad instead (Top route 3).

The sign-off command passes at both levels, at the partition in a run that
records its figures and in a release run, both with the partition's own bench,
and at the top in a release run (Sign-off 3). Every one of the project's own
checks then passed on the same files, among them flat timing of the whole block
in every mode at both corners (Flat timing), the clock spread of the whole
block within its bounds (Clock spread), the scan shift simulation, the memory
test on the final netlists, the IR maps and the hand-off build and check. The
README lists every open item with its figure.
