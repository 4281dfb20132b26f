ECO 2
=====

Release 1.4 adds the result hold ``ERROR_POWER_HOLD`` to release 1.3's top by a metal-only change on
its spare cells (plan, section Release 1.4: result hold by metal-only ECO). ``make eco2-final``
applies the change list to release 1.3's final top database, ``build/dogwood_dfe_spares/.../6_final.odb``
as make rebuilds it (final DEF md5 ``17cf437c...``, equal to Sign-off 5's). The layout of this record
is the one that the sign-off of ``dogwood_dfe_eco2`` judged, at commit 027760b.

Sources and change list
-----------------------

``eco/result_hold.patch`` is applied after release 1.1's patch in ``build/eco2/src``. It adds the
register in ``rtl/top_registers.sv``, its port in ``rtl/dogwood_dfe.sv`` and the gate on the results'
load in ``rtl/top_error_power.sv``, and carries the model, vector and bench changes. ``make
eco2-synth`` synthesizes the copy with release 1.1's settings: 22,359 cells, 2,971 registers (one
more than release 1.1's synthesis), the clock met with 3 ps to spare by synthesis's estimate.

``eco/result_hold_changes.tsv`` lists 100 pins: 63 on 21 spare gates and one spare flop, and 37 on
existing cells (two response flops' D pins, the results' keep gate and 34 pins of the count's
gates). Groups 12, 30, 32, 39, 40 and 41 give the cells, and their kinds are NAND2 6, AND2 5, OR2 4,
NOR2 3, INV 2, OAI21 1 and SDFHx1 1.

Before any routing, ``make eco2-preroute-equiv`` applied the list to release 1.3's final netlist and
the equivalence checker proved it equal to the new synthesis in 5 min 20 s at 8 threads, from a
reset of both resets, with ``scan_en`` and ``test_mode`` at 0 and the eight partitions compared at
their pins. The list without the row of ``u_master.response_error``'s D pin came out not equivalent
(``make eco2-preroute-equiv-fault``). A first choice of the fault row, the results' keep pin, ran
out of the 600 s budget with no answer, because its difference shows only after a write of ``hold``
and a window of 1,024 beats, and was replaced.

Layout
------

The first run of the stages stopped at the patch stage, as it must: two touched nets, ``net51731``
(the count's and accumulators' keep term, 43 pins) and ``net47169`` (``sum_last`` inverted, 7
pins), carry M6 and M7 wiring, and routing them again would have changed those layers. Both only
lose pins. The stage now keeps such a net's wiring and ``eco/prune_wiring.py`` takes off the
branches that led to the pins it lost. The second run stopped in the scratch session with four
router violations (end-of-line keep-out and minimum area on M2), on the tie nets of groups 30 and 41,
which had been pruned too. Pruning is now kept for nets that cannot be routed again, and every other
touched net, tie nets among them, is routed again.

.. list-table:: Touched nets (``make eco2-compare``)
   :header-rows: 1

   * - Kind
     - Nets
     - Wiring
   * - new, the gates' outputs
     - 21
     - routed on M1 to M5, 0.05 to 47.8 um each
   * - existing, gaining pins (inputs of the new gates), losing pins, or both
     - 24
     - wiring taken off, routed again on M1 to M5
   * - of them: tie nets of the six groups
     - 6
     - 2.7 to 4.6 um
   * - of them: ``_05552_``, the monitor's inverted clear
     - 1
     - 106.6 um, from the north end of the monitor to group 12
   * - existing, pruned
     - 2
     - ``net51731``: 84 of 329 shapes off (M1 to M6, V1 to V5), 5.6 um of M6 and two V5 cuts among
       them; ``net47169``: 25 of 63 shapes off (M1 to M4)

The scratch session made 41,268 nets special with 639,506 shapes, and routed the 45 nets with no
router violation, no antenna violation and no net left unrouted, in 2 s of detailed routing. The
router's check over the changed area (306.1 to 348.9 um by 55.2 to 166.7 um) found 0 violations in
release 1.3 and 0 in release 1.4. The compare of the final DEF with release 1.3's passed: 166,103
components, 1,481 pins and both special nets equal, 41,348 untouched nets equal, 47 nets changed for
47 touched nets, masks M1 to M6 and V1 to V5 touched. Its three spoiled copies (an untouched net's
segment moved by 36 nm, an M6 stub on a routed net, a filler moved by a site) each failed it, and the
pruning refused a net that gains a pin and a trunk cut in two (``make eco2-prune-fault``).

The change on the final GDS: used spares in yellow, the wiring routed again in blue, the branches
pruned off ``net51731`` and ``net47169`` in red. The long blue line is ``_05552_``.

.. image:: eco_2_change.png
   :width: 180

Timing
------

.. list-table:: Worst slack on the flow's extraction, func (ps, ``make eco2-reports``)
   :header-rows: 1

   * - Paths
     - Slow, release 1.3
     - Slow, release 1.4
     - Fast, release 1.3
     - Fast, release 1.4
   * - whole top, setup
     - 35.04
     - 34.93
     - 243.24
     - 243.31
   * - whole top, hold
     - 28.93
     - 28.98
     - 12.67
     - 12.63
   * - loop, setup
     - 35.04
     - 34.93
     - 532.20
     - 532.15
   * - loop, hold
     - 61.60
     - 61.55
     - 29.93
     - 29.90
   * - ``time_error`` ports, setup
     - 113.99
     - 121.62
     - 243.24
     - 243.31
   * - ``time_error`` ports, hold
     - 64.33
     - 72.84
     - 33.39
     - 33.32
   * - paths through a used spare, setup (worst: group 12's NAND2)
     -
     - 379.75
     -
     - 697.26
   * - paths through a used spare, hold (worst: group 30's OR2)
     -
     - 133.97
     -
     - 39.29

The ``time_error`` ports' slack at the slow corner rises by 7.6 ps (setup) and 8.5 ps (hold) on the
flow's timer, with their data arrival within 0.3 ps: the register that the constraints take for the
ports' clock reference changed, and its clock reconvergence pessimism with it. Sign-off's timer and
the port group check below are the figures that count.

Sign-off
--------

The sign-off command ran whole on this layout with ``--record`` (``signoff run
signoff/dogwood_dfe_eco2.toml --record --out build/signoff_eco2/dogwood_dfe``, 27 min on a loaded
machine, beside the spare partition's run of Sign-off 5's build)::

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 171 of the die's 851 windows; --seed draws others
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS dogwood_dfe_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

A first run without ``--record`` passed the same 30 checks and failed only ``record``, for want of a
recorded row. An earlier partial run with M6 and V5 among the frozen layers failed ``frozen`` on
``net51731``'s pruned branch alone (``layer/M6``: wire new at 328.812, 62.48; ``layer/V5``: VIA56
gone from 323.196, 62.48), which led to the configuration's reason for leaving them out.

.. list-table:: Sign-off figures, release 1.3 (Spare top 1) and release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - worst setup, slow corner, func and capture
     - +43.4 ps
     - +43.3 ps
   * - worst hold, fast corner
     - +11.2 ps
     - +11.1 ps
   * - port register skew, core_clk slow / fast (cfg_clk slow)
     - 13.2 / 12.6 ps (76.0 ps)
     - 13.2 / 12.5 ps (76.0 ps)
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 47 (goal at most 47)
   * - frozen items
     -
     - ports, pins, pin order, outline, clock tree, base layers, M7 to M9 and V6 to V9: 0 changes
   * - power at the workload
     - 169.99 mW
     - 169.99 mW
   * - static drop VDD / VSS
     - 1.216% / 1.300%
     - 1.216% / 1.300%
   * - DRC, LVS
     - 0, clean
     - 0 in 171 of 851 windows, pins traced clean
   * - mutants; coverage
     - 30 of 30, 20 of 20; lines 99.0%, branches 97.9%
     - 30 of 30, 20 of 20; lines 98.97%, branches 97.90%
   * - gate simulation
     -
     - 24 of 24 (12 runs on the synthesized and the final netlist)
   * - rtl check
     -
     - 14 of 10,702 compare points rest on 20,000 random cycles (the monitor's square registers)

Bench
-----

The bench patch was written from the specification by an engineer who did not write the RTL change.
Its hold tests join the ``readback``, ``reset_access`` and ``error_power`` runs at W = 0, and the
sign-off bench's 12 runs took 25.9 s of simulation against the 40 s limit. Eight mutants of the RTL
made by hand (hold ignored, hold also stopping the sums' clear, hold sampled a cycle early or late, a
control write or a ``cfg_clk`` reset clearing hold, word 0x08 still answering SLVERR, the count
incremented under hold) each failed the top bench, and four of them the monitor's bench too; the
sign-off command's own draw of mutants put none in the hold logic. ``make monitor-bench`` ran a
W = 10 window end to end and 65,536 windows to the count's wrap, each with hold, in 103 s on the
RTL, from the specification. The four cut writes of the ``cfg_clk`` reset test all took effect, so
the bench's branch for a cut write that is dropped has not run.

Project checks
--------------

``make project-checks-eco2-layout project-checks-eco2`` on this layout and sign-off run: 26 of 26
steps passed in 15 min.

.. list-table:: Project checks of release 1.4
   :header-rows: 1

   * - Check
     - Result
   * - four-state check, ``hold`` among the watched controls
     - 0 of 400 cycles with an unknown control; without the register's reset, 400 of 400
   * - partition identity
     - the spare partition's views, GDS and report named; the top holds release 1.3's 540 spares;
       release 1.2's top and release 1.0's partition each stop it
   * - floorplan and scan targets, pins, regions
     - 10 of 10 targets, 1,481 pins where the table puts them, every added cell in its group
   * - scan shift
     - 36 of 36 chains, top chains 752, 753, 753, 753; ``spare_40_sdfh`` is flop 535 of 753 on
       chain 1, as in release 1.3
   * - flat timing, whole block
     - setup +40.86 ps slow, hold +8.47 ps fast (release 1.3: +40.86 ps, +8.67 ps)
   * - clock spread
     - 38.8 ps slow, 17.3 ps fast; 1,250.4 ohm
   * - port groups against release 1.3 (5 ps)
     - ``time_error`` ports setup +0.3 ps (149.3 to 149.6), hold 0.0 ps (45.9); loop setup -0.1 ps
       (43.4 to 43.3), hold -0.0 ps (30.5 to 30.4); 14 rows within 5 ps
   * - memory test on the final netlist
     - 48 of 48 macros
   * - IR maps at 1.25 times peak power
     - VDD 12.69 mV, VSS 14.51 mV (limit 19 mV)
   * - spare check
     - 100 pins on 41 cells as listed; 474 unused gates and tie cells and 39 tie nets of unused
       groups keep dont_touch, 21 of 22 used spares cleared (the flop never had it); every unused
       spare wired as in release 1.3; chains 752, 753, 753, 753; 15 spoiled copies each fail
   * - hand-off
     - 30 views in ``build/handoff_eco2``; 22 of 540 spares marked used, as the list names them

Spares left after release 1.4 (unused, by region and kind)::

   spares left      groups tielo nand2 nor2 inv buf xor2 aoi21 oai21 and2 or2 tiehi sdfh
   access_region         0     1     0    0   1   1    1     1     1    0   0     1    1
   east_region          20    21    20   21  20  21   21    21    21   20  21    21   21
   filter_region         8    12     8   10  11  12   12    12    11    9   9    12   11
   west_region          11    11    11   11  11  11   11    11    11   11  11    11   11
   worst distance to an unused spare in um / cells out of reach: nand2 43.0/1352, nor2 30.6/369,
   and2 38.7/883, or2 39.0/914; every other kind within 25 um

The register access and the filter fence around it have used most of their NAND2, AND2 and OR2
spares: 1,352 logic cells no longer have an unused NAND2 within 25 um. A later change there can use
the AOI21 and OAI21 of the same groups, with one input tied, for NAND2, or groups farther away.

What was not run
----------------

The port group bound is one-sided in the check, which fails a group only where it loses more than
5 ps; every group moved by 0.3 ps at most. Timing of the spare paths on the flow's timer and the
router's DRC cover only the changed area. DRC runs on the sign-off command's sample of windows.
