ECO 1
=====

Release 1.1 adds the error power monitor to release 1.0's routed top by a functional ECO (plan,
section Release 1.1: error power monitor). ``make eco-final THREADS=8`` takes the patched sources
through synthesis and the ECO's stages on release 1.0's routed top before filler cells
(``5_2_route.odb`` of :doc:`top_route_3`, rebuilt in this checkout by ``make top-final`` byte for
byte equal to the clean-checkout build of :doc:`signoff_3`). The layout of this record is the one
that the sign-off of ``dogwood_dfe_eco1`` judged (ECO at commit a53224b, sign-off configuration at commit 819432f).

Patch and first ECO synthesis
-----------------------------

``eco/error_power_monitor.patch`` adds ``rtl/top_error_power.sv`` (the monitor), decodes its four
words in ``rtl/top_registers.sv`` and instantiates it in ``rtl/dogwood_dfe.sv`` on the outputs of
the ``time_error`` port registers. It also carries the reference model's monitor with its
self-tests, the ``error_power`` vector set and the bench's ``error_power`` test. ``make
eco-sources`` applies it to a copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/`` in
``build/eco1/src``, and ``make eco-synth`` synthesizes that top with release 1.0's settings.

.. list-table:: First ECO synthesis
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Plan
   * - top cells
     - 19,817
     - 22,541
     -
   * - top flops
     - 2,587
     - 2,970
     -
   * - monitor flops
     -
     - 383
     - 380 (E2), 383 after the 20-bit squares
   * - cells of the monitor's cones (gates and flops)
     -
     - 2,775 (2,392 and 383)
     - 2,500 to 4,000
   * - synthesis's estimate of the clock at 1,176 ps
     - met with 14 ps to spare
     - met with 3 ps to spare
     -

Every release 1.0 register keeps its name. ``eco/cones.py`` compared the next-state function of
every register input of the two syntheses: 24 differ (``u_master.response_error`` and
``u_master.response_rdata[22:0]``, the read path), told apart by a random pattern or the SMT
solver; 2,618 have cones of equal structure and 920 were proved equal. 243 inputs, all in
``u_dfe``, whose arithmetic synthesis mapped differently, stayed undecided within the solver's
fixed work limit and were taken as unchanged, so their release 1.0 logic stays. Sign-off's
``equiv`` item proves the final netlist equal to the new synthesis register by register, and so
covers them. A copy of release 1.0's synthesis with one gate changed (``_39953_``, AO21 made OA21)
gave a 25th changed register.

What was added and where
------------------------

.. list-table:: ECO figures (sign-off's frozen item, and the ECO's own reports)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (sign-off)
     - 3,931, goal at most 4,162 (1.5 times 2,775)
   * - of them: the cones' gates and flops
     - 2,775
   * - of them: ``time_error`` port register buffers (BUFx2)
     - 89, each at most 0.59 um from its register
   * - of them: clock branch and leaves, scan enable buffers
     - 1 BUFx24 branch, 16 BUFx12f leaves of 7 to 37 flops, and the enable buffers
   * - of them: repair
     - 952 (746 setup buffers, 147 hold buffers, 59 slew buffers)
   * - cells removed (sign-off)
     - 312, release 1.0's read path gates that drive nothing once the new one is in
   * - cells resized, moved (sign-off)
     - 0, 0
   * - nets rerouted (sign-off)
     - 5,130
   * - release 1.0 nets with new wires (ECO report)
     - 590 of 38,090, 45 of them with the same pins (moved by the router to make way)
   * - added cells by group (``make eco-regions``)
     - east region 3,389, filter fence 482, bus master's fence 42, west region 1, 17 repair
       buffers in the channels
   * - scan chains 0 to 3
     - 645, 646, 646, 646 flops before, 740, 742, 742, 742 after (95, 96, 96, 96 appended)

The monitor stands in a strip of the east region along the filter's fence, below it. Left, the
east region of release 1.0 before filler cells; right, after the ECO (filler cells left out of both
pictures so that they compare):

.. image:: eco_1_east_before.png
   :width: 150

.. image:: eco_1_east_after.png
   :width: 150

Clock
-----

The monitor's 383 flops hang on 16 BUFx12f leaves below one BUFx24 branch buffer on the filter
tap's net ``clock_tap_filter_out``, which gains that one load; no existing leaf gains a sink.
Arrivals from the ECO's report (``make eco-reports``, the layout tool on the flow's extraction):

.. list-table:: Clock arrivals (ps)
   :header-rows: 1

   * - Registers
     - Slow
     - Fast
   * - ``time_error`` port registers, mean
     - 307.0
     - 190.9
   * - monitor flops, mean (range)
     - 318.7 (313.8 to 323.4)
     - 198.8 (194.5 to 203.1)
   * - start registers' shift against release 1.0 (2,490 registers)
     - -1.4 to +6.4, mean -0.1
     - -0.8 to +3.1, mean -0.1

No clock pin is over 60 ps of slew at the typical corner. The largest shifts are the filter's
registers on the tap net that now also reaches the branch buffer at the middle of the monitor,
more than the plan's 1 ps for the buffer's input alone.

Timing by port group
--------------------

``make port-groups`` reads sign-off's own timing tables of release 1.0's top (Sign-off 3) and of
this layout, and fails where a group's worst slack lies more than 10 ps below release 1.0's or below
zero (plan, section ECO procedure)::

   group             side   corner  release 1.0  ECO    change  endpoint
   time_error ports  setup  SS      123.3        125.4  +2.2    time_error_data[13]
   time_error ports  hold   FF       45.3         47.2  +1.9    time_error_data[41]
   loop              setup  SS       14.6         27.9  +13.2   u_dfe.u_loop.decisions[1]$_DFF_P_/D
   loop              hold   FF       34.5         34.5  +0.0    u_dfe.u_loop.soft_valid$_DFF_P_/D
   port-groups: PASS, every group within 10 ps of the reference and at or above zero

The loop's worst setup path gained 13.2 ps because the router moved its wires when it routed the
changed nets; no cell of it changed. The layout tool on the flow's extraction gives the same picture
at the slow corner, and at the fast corner the ``time_error`` ports' setup falls by 9.9 ps (230.0 to
220.1 ps, far from any limit), which the fast corner's slack of 216 ps and more leaves without
effect.

.. list-table:: Worst slack on the flow's extraction, func (ps, ``make eco-reports``)
   :header-rows: 1

   * - Group
     - Slow, release 1.0
     - Slow, ECO
     - Fast, release 1.0
     - Fast, ECO
   * - loop setup
     - 3.9
     - 17.1
     - 513.4
     - 517.8
   * - loop hold
     - 76.0
     - 76.0
     - 35.4
     - 35.4
   * - ``time_error`` ports setup
     - 90.6
     - 104.5
     - 230.0
     - 220.1
   * - ``time_error`` ports hold
     - 58.9
     - 85.1
     - 33.4
     - 33.1
   * - whole top, setup
     - 3.9
     - 17.1
     - 230.0
     - 220.1
   * - whole top, hold
     - 32.0
     - 32.1
     - 13.6
     - 14.2

Shift hold into the new flops' scan inputs is 19.5 ps at the fast corner on the flow's extraction.

Sign-off
--------

The sign-off command ran whole on this layout with ``--record`` (``signoff run
signoff/dogwood_dfe_eco1.toml --record``, on a saved copy of the ECO's result folder named by the
configuration's ``eco_results`` variable, beside the partition's own run of the same GDS and
RTL)::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 312 changes
   PASS  power        4 of 4 items passed
           note: each butterfly_partition counts with the 20.15 mW of its own run
   PASS  drc          3 of 3 items passed
           note: the deck ran on 194 of the die's 966 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dogwood_dfe_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run followed on the same saved copy, in a folder of its own, and compared the
recorded figures::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dogwood_dfe_eco1: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Changed top, worst slack (ps), sign-off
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
     - +197.6
     - +238.7
     - +34.6
     - +25.8
     - +13.9
   * - shift
     - +4,623.9
     - +4,728.1
     - +4,779.9
     - +34.6
     - +25.8
     - +13.9

Port register skew 27.8 ps slow and 10.0 ps fast (``cfg_clk`` 73.4 ps), against 58.8 ps and
117.6 ps; clock slew at most 34.7 ps at the typical corner. 37,063 placed cells (33,444 in release
1.0), 4,601.4 um2 of cells, 56.3% of the core. Power 170.66 mW on the workload run (169.71 mW in
release 1.0; the top's own cells from 8.53 to 9.48 mW), static drop 1.219% on VDD and 1.296% on
VSS against the top's share of 1.40% (estimates, as the partitions' power rests on the register
files' estimate). DRC 0 violations, LVS clean. The patched bench catches 30 of 30 mutants and 20 of
20 in control logic (one of them in the monitor), and covers 99.0% of lines and 97.9% of branches,
with no line or branch of the monitor or the top registers uncovered. The equivalence proof of the
final netlist with the new synthesis covers every register; the RTL comparison rests 17 of 10,667
points (squares of the monitor) on 20,000 random cycles, as the command notes.

The project's checks then ran as ``make project-checks-eco`` on the files of that run, and all
passed:

.. list-table:: Project checks on the changed top
   :header-rows: 1

   * - Check
     - Result
   * - frozen list, regions
     - the committed exceptions equal the ECO's list; no added cell stands in a region without its
       group
   * - four-state check (E5)
     - 0 of 400 cycles after reset with an unknown control output, on the patched RTL
   * - floorplan and scan targets
     - 9 of 9, chains 740, 742, 742, 742, SLVT 11.9% of placed cells
   * - scan shift
     - 36 of 36 chains
   * - flat timing, every mode
     - setup +27.6 ps slow, hold +10.8 ps fast
   * - clock spread
     - 36.9 ps slow, 9.7 ps fast from the block mean; ``cfg_clk`` port registers 73.4 and 39.5 ps;
       highest clock net 1,252.6 ohm from driver to load
   * - port groups
     - every group within 10 ps of release 1.0 and at or above zero (table above)
   * - memory test on the final netlists
     - 48 of 48 macros
   * - IR maps at 1.25 times peak power
     - 12.60 mV on VDD, 13.29 mV on VSS, against 19 mV
   * - hand-off views
     - 28 views in ``build/handoff_eco1``, check passes

The second whole run of this layout failed ``levels`` (``no run of its own has judged this GDS``)
and counted no power for the partitions, so its IR drop read 0.31%. The partition's run in the
build folder had been copied from Sign-off 3, whose partition GDS differs in its header bytes from
the one rebuilt in this checkout with the same DEF. The partition's sign-off then ran again here
(SIGNOFF PASS, 29 passed, its figures equal to the recorded ones), and the design description of
release 1.1 now names the partition's and the shared RTL at their own paths, as the partition's run
does; the third run is the one above.

What failed on the way
----------------------

* The scan swap tied the new flops' enable to the ``scan_en`` port net, and release 1.0's region
  routine read them as port buffers and pulled them to the west region. Each group of new flops
  now takes an enable buffer from the nearest start flop's enable net.
* Sign-off's frozen item could not read the layout tool's database (``incompatible database schema
  revision 0.139 > 0.129``), so the import stage writes the start as DEF, and the frozen table
  starts from it.
* The solver's time limit gave different answers from run to run; a fixed work limit makes the
  import repeat exactly.
* Before repair, the monitor's accumulate and shift stage missed setup by 341 ps at global route
  (the flow's estimate); setup repair closed it with 746 buffers.
* With the clock branch beside the tap, the monitor's flops arrived 31 ps after the port
  registers, which moved the port budgets' reference register and cost 10.3 ps of ``time_error``
  hold at the fast corner. The branch now stands at the middle of its leaves.
* The layout tool's ``repair_design`` buffered 1,386 nets against crosstalk where 14 were over a
  Liberty limit, and moved a held start buffer by 1.9 um. Only nets over a limit are now open to
  it, and start cells stay locked through the whole repair stage, which fails if one moves,
  changes size or goes.
* The first whole sign-off run of this layout failed ``power`` and ``ir``: the new flops' names
  were stored with bare brackets, which a DEF reader takes as bus bits, so sign-off found none of
  them in its parasitics. The import now escapes them as the netlist reader does, and the layout is
  otherwise the same (the DEFs are equal but for the names).
* The second run failed ``levels``, as described above.

Not checked or weak
-------------------

* The ECO's classification took 243 undecided register inputs as unchanged; sign-off's ``equiv``
  is the proof that covers them.
* The read path's new gates stand mostly in the strip along the filter's fence; 42 stand in the
  bus master's fence.
* The start registers' arrivals moved by up to +6.4 ps (slow corner, flow's extraction), more than
  the plan's 1 ps for the branch buffer's input alone.
* The bench simulates windows up to W = 5 (32,768 beats). A W = 10 window and the count's wrap at
  2^16 windows are checked only in the model's self-tests, so the accumulators' bits 35 to 42 are
  not exercised in simulation.
* A ``cfg_clk`` reset between an access's acceptance and its access cycle is not simulated.
* ``make signoff`` has not yet run as one command from a clean checkout over the three
  configurations: release 1.0's two ran so in Sign-off 3, and the ECO, its sign-off and its checks
  ran in this checkout on a rebuild of release 1.0 that is byte for byte the same database.
