Dogwood-DFE design review
=========================

The plan was reviewed before design work began. Each finding is a fault shown
by a concrete case worked through the plan, and each was either fixed in the
plan and the specification or is listed as open. Findings R1 to R10 come from
the review of the first plan against the Dogwood-DFE requirements. Findings S1
to S6 come from a second review, by reading only, of the revised plan and the
Dogwood-DFE interface. Findings B1 to B5 were made while the design was built,
from its runs, and each names the run record that shows it.

A finding is serious where it gives wrong results, a hang or a missed limit in
normal operation, moderate where it does so only after a reset, a fault or at
an extreme setting, and minor where it costs visibility or margin.

Testbench runs are named by their plusarg ``+test=NAME`` of ``dogwood_tb``.
Physical findings are covered by sign-off runs and reports of the layouts.
The table names the covering test or run, and its result is recorded with that
run. The top's clock tree, routing and sign-off ran in Top route 2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The error was defined as y - A d and the butterfly update as
       W + mu conj(X) E. For a bin with X = 1, a correct tap of 1 and a
       current tap of 1.10, E = +0.10 and the tap moves to 1.10 + 0.10 mu.
       It moves away from 1 at every update until it saturates.
     - serious
     - The error is e = A d - y. Butterfly taps step along +conj(X) E and
       feedback taps along -e conj(d[n - k]).
     - Reference model, and ``converge``, which starts from perturbed taps
       and shows both tap sets converging.
   * - R2
     - With two gradient multipliers and a 6-block round trip, blocks 0, 2,
       4 and 6 fill the four history slots. Block 0's passes end in block 9,
       and block 8 finds no slot. One selection in five is lost, updates come
       every 2.5 blocks, and the peak workload no longer has every tap update
       enabled.
     - moderate
     - The round trip is at most 4 blocks (``ERROR_OFFSET`` up to 128
       cycles). One multiplier then holds at most three slots and two
       multipliers at most four, as the plan derives (Dogwood-DFE
       implementation plan, Update timing). Skipped selections are counted in
       ``SKIP_COUNT``.
     - ``roundtrip``, at the largest round trip, checks the update interval
       and a zero skip count. It runs the package's value of
       ``GRADIENT_MULTIPLIERS``. The other value rests on the plan's
       derivation and is not simulated.
   * - R3
     - Error blocks were paired with input blocks by arrival order. With
       errors 5 blocks late, a 4-cycle core reset in block 100 leaves the
       errors of blocks 96 to 100 in flight at the neighbor, which is not
       reset. The count restarts at zero, and block 0 after the reset is
       updated with the error of block 96 or 97, an uncorrelated pair, from
       then on.
     - serious
     - The round trip is a register (``ERROR_OFFSET``). An error block is
       stored only when it starts exactly that many cycles after a selected
       butterfly block. Every other error block is dropped and counted in
       ``DROP_COUNT``.
     - ``core_reset``, a core reset in mid-traffic with error blocks in
       flight, after which outputs and taps match the model.
   * - R4
     - A readback of partition 3, bin 30 waits for beat 30. ``cfg_rst_n``
       pulses, and the core domain keeps the request. A read of partition 6,
       bin 31 issued in the first cycle after the reset receives the answer
       for bin 30 with OKAY.
     - moderate
     - Each request carries a sequence tag, and the AXI slave discards a
       response whose tag is not the one it waits for.
     - ``cfg_reset``, a cfg reset during a pending readback followed by a
       read in the first cycle after the reset.
   * - R5
     - With ``core_rst_n`` low, the AXI slave, itself out of reset, raised
       AWREADY and WREADY and answered SLVERR while the registers behind it
       were in reset. No port may accept a transfer while the logic behind it
       is in reset.
     - moderate
     - The AXI ready outputs stay low until the core reset, as the
       ``cfg_clk`` domain sees it, has ended. An access presented in the
       first cycle after that completes normally.
     - ``core_reset`` and ``reset_access``, each reset alone in mid-traffic
       with an AXI access in the first cycle after it ends.
   * - R6
     - A request strobe of one ``cfg_clk`` cycle is sampled on two
       ``core_clk`` edges and starts two requests. A response strobe of one
       ``core_clk`` cycle can fall between ``cfg_clk`` edges, and RVALID
       never rises. Static timing passes both.
     - moderate
     - Every request and response crosses as a level handshake, as the
       Dogwood-DFE interface specifies (section Control crossing).
     - ``phase``, register and readback accesses issued at both phases of
       ``cfg_clk`` against ``core_clk``.
   * - R7
     - Clearing the update enable in block 5 still lets block 4's selection
       run and swap at block 16, and software cannot tell when the taps have
       settled. A step-size write in mid-update gives one update two step
       sizes.
     - minor
     - Clearing the enable cancels every selection whose passes have not
       begun, ``UPDATE_STATUS.busy`` shows an update in progress, and the
       step size is sampled once per update.
     - ``midupdate``, which clears the enable and writes the step size in
       mid-update.
   * - R8
     - With bumps at 25 + 50 i um on a 420 um die, the last VDD column stands
       at 325 um, and the 95 um east strip gets VDD only through M8. At
       2.2 W/mm2 and the densest legal M8 share, that strip alone drops
       12.2 mV (1.74%), over the top's share of 1.40%.
     - serious
     - The bump array is centered on the die, and the die width is 50 um
       times a whole number plus about 20 um. Both outer columns are then VDD
       and lie within 15 um of the die edges.
     - The top's IR run with one source set for each bump, and its IR map at
       1.25 times peak power (Top route 2 and the run record IR maps: 1.31%
       and 1.36%, worst in the middle of columns 0 and 2, not at the edges).
   * - R9
     - The platform's Liberty gives the register files 1.345 pJ on each
       clock edge, 2.29 mW a clock pin at 850 MHz, and sign-off adds the
       2.0 mW estimate on top. A tap macro would count 4.3 to 6.6 mW, and
       both IR shares would be judged at up to twice the planned current.
     - moderate
     - The flow and sign-off read a run-time copy of the macros' Liberty with
       internal power set to zero, so the requirement's estimates alone
       stand.
     - The power report of the partition's sign-off run, showing each macro
       at its estimate.
   * - R10
     - A straight clock trunk from the middle vertical channel reaches the
       inner partitions' clock pins after 48 um and the outer ones after
       144 um, about 15 ps apart, which is twice the hold uncertainty.
     - minor
     - An H-tree in the middle channel with taps in the vertical channels
       between columns 0 and 1 and between columns 2 and 3, each at the same
       distance from its four partition pins (37.7 um along the channel in
       the placed top), and a leaf buffer over each column.
     - The top's clock latency report (Top route 2: the eight pins within
       0.4 ps at both corners) and flat timing of the hierarchy, which misses
       on port paths (finding B6).
   * - S1
     - A read is accepted and its request reaches the core side. A core reset
       then returns the core side of the handshake to idle, and no
       acknowledge ever comes. The ``cfg_clk`` side waits, and RVALID stays
       low forever. A core reset shorter than one ``cfg_clk`` cycle can also
       pass unseen by the ``cfg_clk`` side.
     - serious
     - An access cut by a core reset is answered SLVERR, exactly once. The
       core domain's reset is stretched to at least four ``core_clk``
       cycles, so that the ``cfg_clk`` side sees it.
     - ``core_reset``
   * - S2
     - A ``TAP`` read with tag 0 waits on the core side. ``cfg_rst_n``
       pulses, the tag restarts at 0, and the next read is issued with tag 0.
       The stale response arrives first and matches the new request.
     - moderate
     - After a cfg reset the AXI ready outputs stay low until the core side
       is idle, so no stale response is left when the next request is
       issued.
     - ``cfg_reset``
   * - S3
     - The bins pause while both error slots are busy. The passes wait for
       beats, but error blocks of earlier butterfly blocks keep arriving, and
       a third paired error block would overwrite one of the two slots. An
       update would then run with another block's error.
     - moderate
     - A selection whose error block finds no free error slot, or whose error
       block does not start at its expected cycle, is cancelled and counted
       in ``CANCEL_COUNT``.
     - ``pause``
   * - S4
     - With ``cfg_clk`` at half rate in ``shift``, its flops shift once for
       every two shifts of the ``core_clk`` flops, which breaks every chain
       that mixes the two domains. At 20 ns they also shift at 50 MHz, below
       the required 100 MHz.
     - serious
     - In ``shift`` both clocks run at 10 ns and in phase. Shift timing is
       signed off at 10 ns for both clocks, tighter than the 20 ns limit for
       ``cfg_clk``.
     - The shift-mode timing of the top's sign-off run, and the scan shift
       simulation of the final netlists.
   * - S5
     - Against the clock at the block's port, as the neighbor sees it, the
       time-domain error output leaves 1,176 - 765 - 35 = 376 ps. Counted that
       way, balancing the east registers to the partitions' insertion delay
       would use it up.
     - moderate
     - Port budgets count from the mean clock arrival at the port registers,
       which is the sign-off command's convention. The 376 ps then covers
       clock-to-output, logic and wire, and the insertion delay stands
       outside it. The chip owner must know that delay, which the
       Dogwood-DFE integration notes state (section Port timing).
     - The top's clock latency report and the port timing of its sign-off
       run.
   * - S6
     - The timed crossing between ``core_clk`` and ``cfg_clk`` assumes that
       the two clock ports switch together. An offset of more than the 8 ps
       hold uncertainty between them at the ports can fail a hold path
       between the clocks with little slack, which sign-off passed.
     - moderate
     - The Dogwood-DFE integration notes allow an offset of up to 20 ps. The
       constraints add it to the uncertainty of paths between the clocks in
       both directions, 55 ps for setup and 28 ps for hold.
     - The sdc and slack checks of the top's sign-off run.
   * - B1
     - With the register access in the west region, the middle channel's west
       end carries the bins (322 wires), the register bus request (50) and
       eight responses of 34 bits, about 650 east-west wires against about
       520 tracks that the router leaves in the 11.88 um channel. The trial
       global route reaches 616% of capacity there, and placement misses
       setup by 695 ps with 10,917 congested gcells (Top placement 1).
     - serious
     - The core side of the crossing, the register decoder and the bus master
       stand in a fence at the east end of the middle channel, where the
       responses arrive. The AXI4-Lite slave stands in the north-west corner,
       so its crossing wires take the north channel. Every hop of the access
       across the die is registered at both ends.
     - Top placement 2, with at most 353 routed wires at a boundary of the
       middle channel and 20 congested gcells. Routing of the top has not
       been run.
   * - B2
     - The placers keep every cell that belongs to no region out of every
       fence. Port buffers and repair buffers belong to none, so they stand
       in the channels and beside the fences (436 input buffers between
       x = 20.7 and 312.0 um), and every fenced path runs out to them and
       back.
     - serious
     - The flow puts every cell that it adds into the region in which it
       stands, and a port buffer into the region at its pin. Global
       placement adds no buffers, and setup repair runs after the design
       repair.
     - Top placement 2, in which every functional path meets setup with
       +30.1 ps at the slow corner with ideal clocks.
   * - B3
     - Synthesis joins registers that carry one value, such as the eight
       partition reset registers and the time-domain error and symbol
       valids. The joined register stands in one place and its fanout
       crosses the die again, which undoes the register at each end of a
       hop.
     - serious
     - Synthesis keeps every register with its name and polarity, and keeps
       equal registers apart.
     - Top placement 2, whose timing report names the region reset registers
       and both output valids as endpoints of their own.
   * - B4
     - Seven mutants of the partition survive the testbench (7, 9, 11, 12,
       15, 26 and 28 of the draw), so 23 of 30 are caught where 26 are
       needed. A fault in a broadcast read, a tap readback that meets a
       pending shadow read, an update count past 8,191, a core reset while a
       tap read is valid, the March element sequence, the release of a
       paired error slot or a history write outside a selected block can
       pass the testbench.
     - moderate
     - Each survivor got a better test: in the testbench where the top's
       ports can show it, and otherwise in a bench at the partition's own
       ports, which sign-off runs as an extra bench. The RTL and the layout
       stay as they are. 28 of 30 and 19 of 20 are now caught. At a release
       the extra bench does not count, and the top's bench alone catches
       24 of 30, so that remains open.
     - The mutant check of the partition's sign-off (run record Partition
       sign-off miss: surviving mutants, third run).
   * - B5
     - A changed gate in the write enable of the low tap macros is found by
       neither a trace nor a proof. The equivalence run ends without an
       answer after 427 s, because the enable acts only while an update
       writes the shadow set, long after reset.
     - minor
     - None in the design. The run fails on any exit but 0, so such a fault
       still fails CI, but only after about 7 minutes and with no trace.
     - Partition equivalence 1, in which the placed netlist passes, a copy
       with a changed butterfly gate fails with a trace, and this copy fails
       without an answer.
   * - B6
     - The layout tool's timing read a long resistive clock wire faster than
       sign-off's, by 30 ps of latency at the fast corner on a 3.8 kohm trunk.
       A clock balanced on the layout tool's extracted timing then missed
       sign-off's hold, and one balanced on placement estimates passed
       sign-off but missed flat timing on port paths at the slow corner.
     - moderate
     - The cause was found in the extraction, not the timer: the layout tool
       and OpenROAD agree within 0.2 ps on the same files, and sign-off's
       extraction keeps a long wire as few large resistors where the flow's
       splits it (run record Clock spread). Neither timer's session sets a
       delay calculator, and neither names the one it uses. The top's clock
       was rebuilt with no clock net over 1.5 kohm from driver to load (plan,
       section Top clock tree). On the rebuilt tree a register's arrival on
       sign-off's extraction against the flow's, in the same timer at the slow
       corner, differs by -2.2 to +5.6 ps (mean +3.1 ps, largest on
       ``clock_htree_root_out``, 1.9 ps of wire), against 25 ps before. The
       plan's bound is 5 ps, so B6 stays open at 5.6 ps on one register; the
       difference is nearly common to the block, and flat timing and sign-off
       pass on sign-off's own extraction.
     - Top route 3, ``make clock-extraction-compare``.

Review of the top clock distribution
------------------------------------

The top's clock distribution was changed after the findings above, and this
review covers the change as the plan now states it. It read the Dogwood-DFE
requirements and, in the plan, the sections Clocks (with Partition clock tree
and Top clock tree), Floorplan, Power grid and IR drop, and Port budgets,
together with the Risks and Status sections and a listing of the plan's
headings with the lines around them. It did not read the flow scripts, the
constraints, the run records or the sign-off limits. Of the table above only
its format was read, apart from the last lines of B6, which were seen while
locating the end of this file. No flow, timer, extraction or sign-off was run.
Every case below was worked as arithmetic from the plan's figures and the
coordinates of its Top die table.

The plan gives no delay for a buffer stage of the top. The cases take about
30 ps a stage at the slow corner and 17 ps at the fast one, the per-level
delay and corner ratio of the partition view's clock tree path (132/75 and
187/104, both about 1.78). At the fast corner the view's latency is taken as
95.3 ps, the point of its 75 to 104 ps range that matches 170.5 ps in the slow
range. Wires are taken at 19 ohm/um, 0.18 fF/um and 2 fF a load pin, with the
same Elmore delay at both corners. The plan gives no register count for the
top, so 4,000 registers (3,600 east, 400 west) are assumed beside the
partitions' 8 x 1,551 flops. Figures built on these assumptions are estimates
of this review, not results of a run.

From the Top die table, the root stands at x = 164.83 um, the arms at 89.49
and 240.17 um and the partition clock pins at 51.84, 127.15, 202.51 and
277.83 um. The root, arms and leaves lie on the middle channel's center line
(y = 112.86 um), 5.94 um from the pins of both rows. Taking the east region's
quarters as quadrants, which the side buffers north and south imply, the east
taps stand at x = 337.95 and 392.65 um and y = 56.43 and 169.29 um.

.. list-table:: Estimated core_clk arrival after the root (model for R-C1)
   :header-rows: 1
   :widths: 24 36 20 20

   * - Group
     - Stages after the root
     - Before balance, slow / fast
     - After balance, slow / fast
   * - partition flops
     - arm, leaf, view latency 170.5 / 95.3 ps
     - 247.2 / 146.0 ps
     - 277.2 / 163.0 ps (one buffer)
   * - east quarter with a three-level tree (north-east)
     - arm, two trunk buffers, side buffer, tap, three tree levels
     - 284.9 / 180.9 ps
     - 284.9 / 180.9 ps
   * - east quarter with a two-level tree
     - the same with two tree levels
     - 252.9 / 161.9 ps
     - 252.9 / 161.9 ps
   * - east region, one quarter in four with three levels
     - mean of the quarters, the latest group
     - 260.9 / 166.7 ps
     - 260.9 / 166.7 ps
   * - west tap (bins)
     - arm, trunk buffer, tap, three tree levels
     - 216.5 / 138.5 ps
     - 246.5 / 155.5 ps (one buffer)
   * - block mean, weighted by register count
     -
     -
     - 272.9 / 163.6 ps

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - ID
     - Case worked
     - Verdict
     - What the plan should state
     - What the project should test
   * - R-C1
     - A ``samples`` register in the north-east quarter of the east region
       and a ``bins`` register in the west region, in the model above. The
       balance moves a group only by whole buffers (about 30 / 17 ps), and
       the groups scale differently between corners (partitions 247 / 146,
       ratio 1.69, the east path with about 40 ps of wire 285 / 181, ratio
       1.57). The nearest choice leaves the partitions +16.3 ps at slow and
       -3.7 ps at fast from the east mean and the west tap -14.4 / -11.2 ps,
       of the same kind as the trial's 16 and 3 ps. The east region is one
       group, so nothing balances its four taps against each other, and a
       quarter with one more tree level sits 32 / 19 ps after the others.
       The ``samples`` register then lies +12.0 / +17.3 ps from the block
       mean and the ``bins`` register -26.4 / -8.1 ps. With 7 ps of tree
       skew each way they reach +19 / +24 and -33 / -15 ps, inside 58.8 ps
       by about 26 ps. The bound holds in this case but is not derived from
       any of these terms, and "nearest at both corners" names no criterion.
       The port row repeats the register row, so it follows, but it is taken
       from the block's mean, while the port budgets count from the port
       registers' own mean, about 15 ps earlier in this model.
     - gap, minor
     - A skew budget that sums to 58.8 ps at each corner: the group residual
       (half a buffer at one corner plus the corner mismatch), the spread
       between taps, the tree skew and the view's spread. The east taps as
       balance groups of their own, the criterion for "nearest at both
       corners", and the port bound against the port registers' mean.
     - ``make clock-spread`` reports the mean of each balance group and of
       each tap's tree at both corners and fails over the budget, and is
       seen to fail once on a layout with one group left unbalanced.
   * - R-C2
     - Every port has a minimum delay of 0. An input register 58.8 ps after
       the port mean at the fast corner needs about 70 ps between the pin
       and its D input (58.8 ps, the 8 ps hold uncertainty and the hold
       time). A ``samples`` register beside its pin has perhaps 20 ps, so
       hold repair adds about 50 ps at fast and 90 ps at slow, which leaves
       376 - 90 = 286 ps of the ``samples`` budget. An output register
       58.8 ps before the mean needs as much on ``time_error`` out (376 ps
       inside). The AXI4-Lite inputs under the 117.6 ps bound need about
       130 ps at fast and 230 ps at slow, out of 1,141 ps. The bounds fit the
       port budgets, but only after hold repair at the ports, which the
       budgets do not count.
     - holds, minor
     - Both port bounds derived from port hold at the fast corner, and the
       delay that hold repair may add to each port budget.
     - The run record counts the hold buffers of each port group and their
       delay at slow.
   * - R-C3
     - A path from a ``cfg_clk`` register to a ``core_clk`` register with
       the trees balanced has 1,176 - 55 = 1,121 ps of setup and needs more
       than 28 ps plus the hold time. The 92 crossing wires run from the
       north-west fence along the north channel to the east end of the
       middle channel, about 400 um, roughly 115 ps at fast and 270 ps at
       slow with repeaters, so both margins are large. With the ``cfg_clk``
       trunk 150 ps shorter at slow (about 100 ps at fast, because the trunk
       is wire-heavy), hold from ``cfg_clk`` to ``core_clk`` needs about
       140 ps at fast and the crossing wires fall about 25 ps short. Setup
       from ``core_clk`` to ``cfg_clk`` keeps about 1,121 - 150 - 270 =
       700 ps. The crossing survives with hold buffers. Short hops between
       the domains pay more. A ``cfg_clk`` to ``core_clk`` link of a mixed
       scan chain in ``shift`` needs about 140 ps at fast instead of about
       40 ps, some eight hold buffers, and the core reset that the
       ``cfg_clk`` domain samples runs from the west region into the
       north-west fence. The Clock bounds table has no row for the
       ``cfg_clk`` mean against the ``core_clk`` mean, so ``make
       clock-spread`` passes the 150 ps offset that the plan says must not
       exist.
     - gap, minor
     - A bound on the ``cfg_clk`` mean against the block's ``core_clk``
       mean at both corners, or a statement that the crossing's timing
       alone governs. The position of the ``cfg_clk`` pin and the length of
       its trunk.
     - ``make clock-spread`` reports and bounds the offset. A timing report
       shows a zero source latency for ``cfg_clk`` and the 55 / 28 ps
       uncertainties on the crossing paths, and the run record counts the
       hold buffers on mixed chain links.
   * - R-C4
     - 75 um at 19 ohm/um is 1.425 kohm, and the plan's 1.45 kohm needs
       19.3 ohm/um. 75 x 0.18 = 13.5 fF. The wire's own Elmore delay is
       0.5 x 1.45 kohm x 14 fF = 10.2 ps, and ln 9 x 10.2 = 22.3 ps of slew.
       Added to the driver's 25 to 30 ps this gives 47 to 52 ps, and the
       usual root-sum-square 34 to 37 ps, both under 60 ps. The old trunk's
       Elmore delay is 0.5 x 3.46 kohm x 41 fF = 70.9 ps, seven times that of
       the 75 um wire, not five. Scaled from its 19 ps the extractions part
       by 2.7 ps, so "a few ps" holds. The 1.5 kohm bound allows 78.9 um at
       19 ohm/um. The root to each arm is 75.34 um, 1.43 kohm on that layer,
       so 3.6 um of detour in the middle channel (up to 353 routed wires)
       breaks the bound. The plan gives no corner for the driver's slew or
       the 60 ps target (the partition measured 42.5 ps at typical). At slow,
       a driver slew 1.4 times the typical one reaches 60 ps when the slews
       are added.
     - holds, with an error in wording
     - "A seventh" of the old Elmore delay. The arms and trunks on the
       lower-resistance layers of M4 to M7. The corner of the slew figures
       and the rule by which slews combine.
     - The run record gives each arm's routed length, layer and resistance
       from sign-off's extraction.
   * - R-C5
     - The H-tree's symmetry, worked from the Top die table. The root is
       75.335 and 75.340 um from the two arms, each arm 37.655 to 37.660 um
       from its two leaves, and each leaf 5.94 um from the pins above and
       below it, because the bottom row is mirrored. The eight partition
       pins therefore see the same wire to within 0.01 um. The core trunk
       from the pin at y = 0 to a buffer halfway up the channel (about
       59 um) and on to the root (about 53 um) keeps within 75 um, and the
       east path from the arm to the furthest tap (208.9 um) has four nets
       of about 52 um.
     - holds
     - Nothing further.
     - The spread of the partitions' pin arrivals, which ``make
       clock-spread`` can list beside its bounds.
   * - R-C6
     - The difference between the two extractions grows with a net's RC
       product, and the bound limits R alone. A net of 1.5 kohm that ends in
       a 20 fF cluster (four tree buffers or a group of gates) has about
       10 + 30 = 40 ps of Elmore delay, four times the 75 um wire, and at the
       old trunk's 27% (19 of 70.9 ps) the extractions part by about 11 ps
       while the net passes. The seven gates on the east trunk hang on
       branches of up to about 35 um to the filter and bus master fences and
       add about 40 fF to a net of about 16 fF, so the driver's slew roughly
       doubles or triples from 25 to 30 ps, and no bound catches it. The quarter
       rule does not keep nets under 1.5 kohm. An east quarter is
       54.7 x 112.86 um, and a net from its tap to its corner is 83.8 um,
       1.59 kohm at 19 ohm/um. The west region has one tap for a
       19 x 225.72 um strip, and its tree reaches 122 um from the tap,
       2.3 kohm. A short net with a large load (40 flops within 10 um,
       0.19 kohm, about 25 fF) passes the bound, and only a slew limit
       bounds it.
     - gap, minor
     - A bound on each clock net's Elmore delay from sign-off's extraction
       beside the 1.5 kohm. The maximum wire length given to the tree
       builder, how the west region's tree is split, and the clock slew
       limit with its corner in the bounds table.
     - ``make clock-spread`` reports each clock net's Elmore delay and slew
       and fails over the bound, seen once to fail on a net with a large
       load at its far end.
   * - R-C7
     - A gate on the east trunk fed from the side buffers' net starts where
       the taps start, and its delay replaces the tap's. Each gate is a
       balance group, so an early gate gets buffers, which holds. Its enable
       is launched from a register two or three levels below a tap and
       captured at the gate at tap level, so the enable path loses 60 to
       90 ps of 1,141 ps at slow, which holds too. A gate in the west region
       would hang on the west tap's tree and start a level later, about
       80 ps after the rest (the plan's trial layout). The balance lists only
       gates on the east trunk as groups, so its registers stay in the west
       group about 80 ps after its mean, beyond 58.8 ps, and only ``make
       clock-spread`` at the end of the flow would show it. Nothing in the
       plan prevents it, because a gate is placed by its registers.
     - gap, minor
     - Every ``core_clk`` gate is driven from the east trunk, or every gate,
       wherever it stands, is a balance group with its own branch. The
       setup that an enable path loses.
     - The placed-design check in CI lists each gate's clock driver and
       fails on a gate fed from a register tree.
   * - R-C8
     - A partition flop's arrival is the pin's arrival plus the view's
       latency, 132 to 187 ps at slow, 96 to 134 at typical and 75 to 104 at
       fast. The plan does not say whether the range spans registers or the
       view's slew index. Read at the wrong corner, the typical view at slow
       puts the partitions about 48 ps early (122.6 against 170.5 ps at the
       same point of the range), and the slow view at fast puts them about
       75 ps late. The balance leaves that error between the partitions and
       the top's groups. At fast a capture 75 ps late costs every top to
       partition hop 75 ps of hold, on several hundred wires (322 for the
       bins and 50 for the register bus request). If the pin slew differs
       from the one that the balance used, for example an ideal slew at
       placement against the routed leaf's, the latency moves by the first
       buffer's slew sensitivity. At an assumed 0.3 ps a ps, 30 ps of slew
       moves it about 10 ps, the size of the trial's 16 ps after routing.
     - gap, minor
     - The balance reads the view of each corner at the pin slew of the
       routed leaf. What the view's range spans, and a bound on the view's
       arrival against the flat arrival at the partitions' flops.
     - ``make clock-spread`` reports for each partition pin the view's
       latency at the pin slew and the flat mean at its flops at both
       corners, and fails over the bound.
   * - R-C9
     - The ECO at the end of detailed routing can repair hold on data paths
       in ``func`` and ``shift`` with 15 ps to spare on the extraction it
       reads. It cannot repair the clock (the 16 / 3 ps residual, a tap's
       extra tree level, the spread bounds), slew or setup. A hold fix costs
       about 1.8 times its fast delay at slow, so -20 ps of hold at fast
       needs +35 ps there and about +62 ps at slow, and a path with less
       setup slack than that cannot be repaired. It can break setup at slow,
       and the plan names no setup check after it. It reroutes in channels
       that carry up to 353 of about 460 tracks in the middle and 402 at the
       north channel's east end, with 12 gcells over capacity at placement.
       It leaves ``capture`` unrepaired although sign-off times hold there,
       and in ``capture`` the reset ports reach the region reset registers
       through the test bypass, a path that ``func`` lacks. The 15 ps spare
       covers the 5 ps extraction difference, but that figure is measured
       only at slow and fails nothing.
     - gap, moderate
     - The ECO checks setup at slow after each insertion and keeps a stated
       margin. It names ``capture``, or why ``func`` and ``shift`` cover it,
       and places its buffers by the region rule. The extraction difference
       is measured at fast too.
     - Sign-off timing of all three modes after the ECO, and a run record
       table of its buffers with setup and hold before and after.
   * - R-C10
     - The filter fence stands at the middle of the east edge, centered on
       y = 112.86 um, which is the boundary between the north and south
       quarters. Its registers therefore fall into two taps' trees, and the
       decision loop, the top's worst path at +30.1 ps with ideal clocks,
       can launch in one and capture in the other. Only the 58.8 ps bound
       limits the difference between two taps, and it allows up to 117.6 ps
       between two registers. One tree level of difference (about 30 ps at
       slow) in the wrong direction takes the whole margin. The split also
       moves the common clock point from the tap back to the east trunk's
       second buffer, so each side's uncommon latency grows from about 95 ps
       (tree) to about 170 ps (side buffer, tap and tree), and the 5% OCV
       penalty from about 10 to 17 ps.
     - gap, serious
     - The filter fence hangs on one tap, either a tap at the fence's
       center or quarter boundaries that leave the fence whole, and a skew
       bound for the loop's registers.
     - ``make clock-spread`` reports the spread of the filter fence's
       registers and the tap of each, and sign-off's setup on the loop.
   * - R-C11
     - Sign-off applies 5% OCV to clock paths beyond their common point. For
       a ``bins`` register in the west region and a flop of a partition in
       column 3 the common path ends at the root. From the model above the
       launch side is about 246 ps and the capture side about 277 ps at
       slow, so setup loses 0.05 x 523 = about 26 ps. The port budgets
       (706 ps outside and 435 ps inside each partition, 35 ps uncertainty)
       and the 58.8 ps bound do not carry it. The loop's +30.1 ps is with
       ideal clocks, and the plan does not say whether the 5% derate of the
       data path was applied, which on a path that fills the cycle is about
       55 ps.
     - gap, minor
     - The common point of each pair of groups, and the OCV allowance in
       the split of the port budgets and in the loop's margin.
     - Flat timing reports the derate and the common path pessimism removal
       of each hop, and the run record lists them.

Disposition of the clock review
-------------------------------

Each finding above was answered in the plan, the flow or a check, or stays
open with its reason. The figures are those of the run record Top route 3.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Action
     - Status
   * - R-C1
     - The plan states the criterion: each step takes the buffer that most
       lowers the larger of the two corners' gaps, by at least 1 ps. The east
       taps are not balance groups of their own; the port balance that follows
       delays any tap whose registers all arrive early. ``make clock-spread``
       reports each group's spread and fails on the plan's bounds.
     - Closed by measurement: the furthest register and port register of the
       signed-off layout stand well inside 58.8 ps (Top route 3).
   * - R-C2
     - None.
     - Holds.
   * - R-C3
     - A bound of 58.8 ps on the offset of the mean ``cfg_clk`` arrival from
       the block's mean ``core_clk`` arrival, checked by ``make clock-spread``
       and seen to fail on a bound of 0.01 ps.
     - Closed.
   * - R-C4
     - The plan now says a seventh (10 ps against 71 ps) and about 3 ps.
     - Closed.
   * - R-C5
     - None.
     - Holds.
   * - R-C6
     - The difference between the two extractions is measured directly, as a
       register's arrival on sign-off's extraction against the flow's, with a
       bound of 5 ps in the plan; that covers resistance and load together.
       The spread check reports every clock net's driver-to-load resistance
       and fails over 1.5 kohm, the tree builder's nets included.
     - Closed by measurement (Top route 3). No slew bound was added to the
       spread check; sign-off's clock slew check stands.
   * - R-C7
     - The distribution hangs a ``core_clk`` gate on the east trunk only east
       of the middle; a gate in the west region would go to the west tap and
       arrive a tree level late, and the group balance would not see it.
       The RTL has no such gate.
     - Open as a limitation of the script, listed here; the spread check
       would fail such a layout.
   * - R-C8
     - The balance reads the view of the corner it times, by name, and
       interpolates its clock tree path at the pin's slew. A view of the
       wrong corner is not detected.
     - Open as a limitation; the spread check on the flat layout measures
       the partitions' flops themselves, so it would fail such a layout.
   * - R-C9
     - The ECO repairs hold in ``func`` alone, because a session that has
       read a second mode's constraints keeps the first mode's port delays
       (a false -9.4 ps of setup was seen). Setup after the ECO is read in
       the final report and by sign-off, and capture and shift hold by
       sign-off.
     - Closed for func; capture and shift rely on sign-off.
   * - R-C10
     - The filter's fence gets a tap of its own.
     - Closed.
   * - R-C11
     - Flat timing and sign-off apply the 5% derate to clock and data paths
       beyond the common point with common path pessimism removed, so the
       allowance is in every slack they report. The split of the port
       budgets does not carry it separately.
     - Closed by the slack of flat timing and sign-off (Top route 3).

Review of release 1.1
---------------------

The release 1.1 plan (the error power monitor added by a functional ECO) was
reviewed twice before its RTL was written. Findings E1 to E5 come from the
review of the first version of the plan. Findings M1 to M9 come from a second
review, by one reviewer who read only the Dogwood-DFE requirements, the plan
and the interface, after E1 to E5 had been fixed. Testbench runs are named by
their plusarg of ``dogwood_tb`` in the patched bench, and sign-off runs by
their configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Ten monitor flops on a leaf that also clocks ``time_error`` port
       registers add about 10 fF and 15 ps of leaf delay at the slow corner,
       which launch those registers 15 ps later, against 14.6 ps of top
       slack. Repair can't win it back, since the leaves and port registers
       are held start cells.
     - serious
     - No existing leaf gains a sink. The monitor's flops get a tree of
       their own below one new buffer on the filter tap's net, and each port
       register buffer stands against its register. The ``time_error`` ports
       and the loop keep their slack within 10 ps.
     - ``dogwood_dfe_eco1`` sign-off, the port group comparison and the
       clock spread check, with the start registers' arrival shift in the
       run record ECO 1.
   * - E2
     - The monitor needs about 380 flops (8 squares of 21 bits, 2 sums of
       23, 2 accumulators of 43, 2 results of 23, the count, the beat count,
       W and valids), not 200, and about 200 fF of new clock pins.
     - moderate
     - The plan states 383 flops and 2,500 to 4,000 cells, and the goals
       follow the first ECO synthesis (2,775 cells in the monitor's cones).
     - The first ECO synthesis's counts in the run record ECO 1, and the
       scan shift of every chain.
   * - E3
     - The filled start layout has no free sites, and every removed filler
       would be a removed start cell under the frozen placement item.
     - moderate
     - The ECO and its ``[frozen]`` start are the routed database before
       filler cells, and the ECO fills again at its end.
     - ``dogwood_dfe_eco1`` sign-off, item ``frozen``.
   * - E4
     - A W = 10 write seen one cycle after a W = 0 window's last beat cleared
       the count and restarted the window, and the load two cycles later
       divided the 1,024-beat sum by 2^20 and counted to 1.
     - moderate
     - A control write cancels a window end still in the pipeline and the
       beats in its square and sum stages, and the division uses the W that
       began the window.
     - ``error_power``, with a control write in each cycle around a
       window's end.
   * - E5
     - The ECO adds about 390 reset flops and a new read response cone, and
       only the four-state check would catch a flop without reset there.
     - moderate
     - Every project check runs on the changed top.
     - ``make signoff``, each check's verdict in its status.
   * - M1
     - The top's 33,400 placed cells and 2,500 to 4,000 new ones exceed the
       36,000 cells of the top's sign-off setting.
     - none
     - Not a fault. The setting is the planned count, and the size check
       bounds the synthesized netlist at 1.5 times it (54,000). The plan's
       wording was corrected.
     - ``dogwood_dfe_eco1`` sign-off, item ``size``.
   * - M2
     - Cones that end at nets matched by name across two synthesis runs
       connect to unrelated nets, since synthesis numbers its nets anew,
       and a literal sweep of cells that drive nothing removes taps and end
       caps.
     - moderate
     - Cones end only at register pins and ports by instance and pin name,
       changed registers are found by next-state function, and only cells
       that the ECO disconnected are removed.
     - ``dogwood_dfe_eco1`` sign-off, items ``equiv`` and ``frozen``.
   * - M3
     - New cells that belong to no region are legalized out of every region
       into the channels, and the read path would stand far from its
       response register.
     - moderate
     - Each new cell joins the group of the fence or region in which it
       stands, by release 1.0's routine, and ``make eco-regions`` fails on
       an added cell that stands in a region but belongs to none. The read
       path stands in the strip along the filter's fence and in the bus
       master's fence next to it.
     - ``make eco-regions`` (3,931 added cells, none in a region without
       its group), and the floorplan target check on the changed top.
   * - M4
     - New leaves hung directly on the tap nets skip the tree levels below
       the taps, so the monitor's flops arrive early by about a level, near
       the 58.8 ps spread bound.
     - moderate
     - One new branch buffer on the filter tap's net, with the monitor's
       leaves below it, placed at the middle of its leaves so that the
       monitor arrives near the block's mean at both corners.
     - The clock spread check on the changed top.
   * - M5
     - The 10 ps bound counted one new load per tap net; three leaves and
       their wire give about 11.8 ps, and the bound named no timer.
     - moderate
     - One new load on one existing clock net, no start cell resized, and
       the bound taken from sign-off's timer for both releases (setup at the
       slow corner, hold at the fast corner).
     - The port group comparison in the run record ECO 1.
   * - M6
     - A synchronous clear of the sum stage's window-end flag still lets the
       results load at the end of the write's own cycle.
     - minor
     - The plan states that the write blocks the load in its own cycle.
     - ``error_power``, write at t + 2 and t + 3.
   * - M7
     - The result sums both symbols of a beat, so it is twice the mean error
       power of one symbol, and firmware that reads it as per symbol is 3 dB
       off.
     - minor
     - The register table and the plan name it the error power summed over
       a beat's two symbols, mean over the window.
     - Specification.
   * - M8
     - Four reads by a slow processor can straddle every window end, and
       after a restart a count of 0 in both reads accepts stale results.
     - minor
     - No snapshot registers, to keep the planned register behaviour. The
       interface bounds the firmware sequence by the window and takes
       results only at a count above 0.
     - Specification.
   * - M9
     - Chains "within a few flops" would fail the scan target of equal
       lengths within one flop.
     - minor
     - The chains stay equal within one flop.
     - The floorplan and scan target check, and the scan shift.

Review of release 1.2
---------------------

The release 1.2 plan (the compact derivative at 370 um) was reviewed by one
reviewer who read the Dogwood-DFE requirements, the plan and the interface.
No serious fault was shown. Findings F1 to F5 were fixed in the plan before
the derivative's layout was made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The only 370 um layout on record (Top placement 1) missed setup by
       994 ps against 695 ps at 420 um with the same netlist, and no layout
       of the current netlist at 370 um existed before the outline was
       fixed.
     - moderate
     - Release 1.1's netlist was placed at 370 um through global route and
       compared with release 1.0 and 1.1 by port group, the loop, the east
       hops and the channel map before detailed routing. The earlier gap was
       reproduced and traced to paths that crossed the partition array one
       to five times, with a run-to-run spread as large as the gap.
     - Run record Compact placement 1.
   * - F2
     - The floorplan target check held every top to release 1.0's outline
       rule, so it would fail on the derivative, or its targets would change
       for releases 1.0 and 1.1 too.
     - moderate
     - The derivative's outline is set in its own configuration (die width
       and partition array position), the plan has a section with these
       rules, and the target check holds a configuration that sets a die
       width to that width, while release 1.0's configuration keeps an even
       count of bump pitches.
     - ``make compact-floorplan-fault`` (each outline fails the other's
       targets), and the floorplan and scan target check on the derivative
       and on release 1.0 in ``make signoff``.
   * - F3
     - The monitor's module is in no region list, and the placers keep a cell
       of no group out of every region, so its 383 flops and about 2,400
       gates would land in the channels.
     - moderate
     - The derivative assigns the monitor to the east region, beside the
       filter fence.
     - ``make compact-regions`` (383 monitor flops in the east region's
       group) and its fault run, and the channel map in Compact placement 1.
   * - F4
     - The plan named separate sample and error-block fences, where the
       specification's filter fence holds the sample and ``time_error``
       registers with the loop, and only 704 bits turn into the outer
       channels.
     - minor
     - The specification's fence list stays, and only the filter and symbols
       fences are placed again from the data flow.
     - The floorplan target check, and the loop and port groups in Compact
       placement 1 and Compact sign-off 1.
   * - F5
     - With an even column count a mirror in x moves the VDD columns onto
       VSS columns, so a copy placed mirrored in x needs a second bump map.
     - minor
     - The integration notes state that the compact block is placed R0 or MX
       only, as its pin edges already require.
     - Integration notes, section Release 1.2.

Review of release 1.3
---------------------

The release 1.3 plan (spare cells in both levels of the compact block) was
reviewed by one reviewer who had no part in it and read the Dogwood-DFE
requirements, the whole plan and the implemented releases. One serious fault
was shown. Findings G1 to G6 were fixed in the plan before any design work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Every spare cell was dont_touch, and the spare flops were also to join
       the clock tree and a chain. The top's clock distribution moves each
       ``core_clk`` and ``cfg_clk`` sink to its tap by disconnecting and
       connecting its clock pin, the tree builder reconnects sinks when it
       clusters them, and the stitch connects SI and QN. The layout tool
       refuses to connect or disconnect a pin of a dont_touch instance, so
       the clock step stops at the first spare flop.
     - serious
     - Only the spare gates, tie cells and tie-low nets are dont_touch. The
       spare flops stay free through the stitch, the clock tree and repair,
       and the spare check holds their wiring.
     - The clock tree stages of both levels, and the spare check on both
       final DEFs (Spare partition 1, Spare top 1).
   * - G2
     - A scan flop has CLK, D, SE and SI inputs and a QN output, so "inputs
       on tie cells only, outputs open" fails on every spare flop on a
       chain. A tied SE fails the chain tracer, an open QN fails the
       floorplan and scan target check, and a flop spliced into a chain
       after the stitch makes a chain of 388 into 391, which the chain
       tracer fails against the stitch report.
     - moderate
     - The flop's wiring is stated apart from the gates' (D on the tie-low
       net, SE on ``scan_en``, SI and QN on a chain, CLK on the clock of its
       place), and the spares are inserted before the stitch, which counts,
       balances and reports them. The spare partition's pins come from a
       table generated from release 1.0's final DEF, since release 1.0's pin
       script fixes only ``core_clk`` and the pin placer would follow the
       changed placement.
     - Scan shift and the chain tracer on both levels, the floorplan and
       scan target check, and the pin comparison of the spare partition's
       abstract with release 1.0's (Spare top 1).
   * - G3
     - About 25 groups shared out by logic give the west region and the AXI
       fence, 5% of the top's logic, 1.3 groups. The west region is 18.7 um
       wide, so a group at a 30 um radius covers at most 57 um of its height,
       and the bins input registers span 88 um. Channel repeaters stand about
       146 um from any region, so a radius over every logic cell can never
       hold.
     - moderate
     - Each box of each region and fence gets at least the grid of groups
       that its extent needs at the radius of 25 um, and the rest follow the
       count rule. The radius is checked over synthesized cells inside the
       areas, leaving out the cells that the layout flow adds.
     - The spare check on both final DEFs, with its fault run (Spare
       partition 1, Spare top 1).
   * - G4
     - The spare partition keeps the module name ``butterfly_partition``,
       and the IR maps, flat timing, scan shift, memory test and the top's
       partition views find it by that name or by release 1.0's build
       folder. Release 1.0's netlist links into the spare top without an
       error, so every check would judge the spare top with the old
       partition and pass.
     - moderate
     - Each check on the new levels names the spare partition's build and
       sign-off folders, and asserts which partition it read (the spare count
       in its netlist, or the GDS that the top's ``[[macro]]`` names).
     - The project checks on the spare top, each printing the partition it
       read, and a fault run that gives release 1.0's partition to one of
       them (Spare top 1).
   * - G5
     - The ``cfg_clk`` reset synchronizer stands in the west region by
       ``cfg_rst_n`` at the south edge, about 200 um from the AXI fence, the
       only place with ``cfg_clk`` spare flops.
     - minor
     - One more group, with a ``cfg_clk`` flop, stands beside the
       synchronizer, at its place after global placement. In release 1.3
       the placer puts the synchronizer at the north end of the west region,
       beside the AXI fence, and the group stands there.
     - The spare check by region and clock (Spare top 1).
   * - G6
     - 1% of release 1.2's 36,304 placed top cells is about 363 cells, not
       about 300.
     - minor
     - The count is the larger of the coverage and 1% of the level's cells
       at insertion in groups of 12: 540 spare cells at the top, 1.5% of its
       placed cells.
     - The spare check's count by region (Spare top 1).

Review of the release 1.4 plan
------------------------------

The release 1.4 plan (result hold by a metal-only ECO on release 1.3's spares)
was reviewed by one reviewer who had no part in it and read the Dogwood-DFE
requirements, the project's specification and RTL of the monitor and top
registers, and the sign-off command's notes on frozen tables and ECOs. One
serious fault was shown. Findings H1 to H3 were fixed in the plan before any
design work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The spare gates, tie cells and tie nets are dont_touch, and the layout
       tool refuses to connect a pin of a dont_touch instance. With that
       cleared, an incremental route of the touched nets rips up and moves
       neighbours and clock trunks whatever their wire type (release 1.1's
       ECO rewired 45 untouched nets and moved the loop by 13.2 ps), and
       nothing keeps the new wiring off M6 and M7.
     - serious
     - dont_touch is cleared on the used spares and their tie nets only. The
       touched nets are routed in a scratch session from the written DEF,
       with every other net special and M5 as the top layer, and their
       wiring is spliced into the patched DEF. The two touched nets with M7
       trunks only lose pins and are pruned, not routed. A compare of the
       final DEF fails on any change outside the touched nets.
     - The compare and its fault run, the sign-off command's frozen check with
       clock tree, base layers and M7 to M9 and V6 to V9, and the goal on
       rerouted nets (ECO 2).
   * - H2
     - A W = 10 window is 2^20 beats, against the monitor run's 160,000-cycle
       watchdog, and one W = 10 run of the top would take most of the
       sign-off bench's time. The bench already has the command's 12 runs.
     - moderate
     - A bench of the monitor alone runs the W = 10 window and the count's
       wrap with ``hold``, and the top's bench tests ``hold`` at W = 0 within
       its existing runs.
     - The monitor's bench in make, and the top's bench on the RTL and on the
       final netlist in the sign-off run (ECO 2).
   * - H3
     - Release 1.1's monitor has no single window-end net: the results take
       it on a keep net and shift-select nets, the count on its bit 0 and
       carry terms in both polarities, and its inverse clears the
       accumulators. Forcing the keep net ORs old and new bits, gating the
       last-beat flop stops the sums' clear, and gating the count's clear
       holds it at 0 or lets a control write leave it nonzero.
     - moderate
     - The change list names pins, and each cut is made at the sink pins
       that take the load: the results' keep gate and 34 pins of the count,
       none of the accumulators'. The equivalence checker proves release
       1.3's netlist with the list applied equal to the new synthesis before
       routing, and a list one row short is found different.
     - The equivalence run before routing and its fault run, sign-off's
       equivalence of the final netlist, and the bench's ``hold`` tests
       (ECO 2).

Review of the release 1.5 plan
------------------------------

The release 1.5 plan (TAP reads cut off by early block starts, a metal-only
change of release 1.3's partition) was reviewed by one reviewer who had no part
in it and read the Dogwood-DFE requirements, the plan, the interface's sections
on blocks, tap readback and the register bus, the patch, the change list, both
sign-off configurations and the partition's final netlist. The reviewer ran a
bench of their own over 15,840 reads (block lengths 1 to 40, gaps, every slot,
shadow reads) on the patched RTL and on the changed netlist with no mismatch,
and on release 1.3's netlist, where reads hang. No serious fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - "A TAP read answers within 32 beats of its request" is false for the
       answer: with whole blocks and a beat every cycle, slot 5 requested with
       the beat of slot 6 is served by the 32nd beat and answers 34 cycles
       after the request. The bench's watchdog of request + 33 would fail a
       correct design on that read.
     - moderate
     - The interface states that a read is decided by one of the first 32
       beats and gives the answer cycles, at most 34 with a beat every cycle.
       The bench allows 3 cycles after the deciding beat.
     - ``cut_read`` (ECO 3)
   * - T2
     - The meeting of a read and an early start is stated at the partition's
       ports only. At the top the bins are registered once more, so a start
       presented at the top's ``bins_*`` in cycle c - 1 meets a read performed
       in cycle c, where a reader of the top's ports would expect the start to
       come first and the read to be served.
     - moderate
     - The interface gives the rule at the top's ports.
     - Interface, section Tap readback
   * - T3
     - No run requests a read in the cycle of an early start. A mutant with
       ``cut = pending_q & early_start & ~serve`` passes all ten partition runs
       and answers such a read OKAY at r + 7 instead of SLVERR at r + 2.
     - moderate
     - ``cut_read`` adds that read, and reads of slot 0, a shadow read, a
       missing block start and the whole-block worst case, with exact cycles.
     - ``cut_read`` (ECO 3)
   * - T4
     - The new run sits in ``tb/partition_tb.sv``, the bench of releases 1.0
       and 1.3, and not in the release's patch.
     - moderate
     - None. The partition's bench is not locked, and the new runs are listed
       only in release 1.5's design description, so releases 1.0 and 1.3 run
       the same runs as before. The run that must fail on release 1.3's RTL
       needs the bench beside the unchanged RTL.
     - ``make eco3-cut-bench`` (ECO 3)
   * - T5
     - The plan said that a missing block start frees a cycle within six. When
       a pass's update write is in flight after slot 31 and a block start
       follows the ignored beat at once, no cycle is free; the read is served
       in the new block, within 32 beats.
     - minor
     - The plan's reasoning is corrected; the bound is unchanged.
     - Reasoning only
   * - T6
     - The interface's table of errors had no row for the cut read.
     - minor
     - A row is added.
     - Interface, section Errors and status at a glance
   * - T7
     - The plan left out the release's own checks and cited a run record that
       did not exist yet.
     - minor
     - The plan lists the checks, and the run record is ECO 3.
     - ECO 3
