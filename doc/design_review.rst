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
     - The layout tool's timing reads a long resistive clock wire faster than
       sign-off's, by 30 ps of latency at the fast corner on a 3.8 kohm trunk
       whose extraction is the same in both. A clock balanced on the layout
       tool's extracted timing then misses sign-off's hold, and one balanced on
       placement estimates passes sign-off but misses flat timing, which runs
       in the layout tool, on port paths at the slow corner.
     - moderate
     - Open. The clock is balanced on placement estimates, which serves
       sign-off, and the flat timing miss is listed as pending. Routing the
       trunks on wider metal is the next step.
     - Top route 2 and its runs that were not kept, and the run record Flat
       timing.
