ECO 3
=====

Release 1.5 ends a ``TAP`` read of the active set that an early block start cuts off with SLVERR
(interface, section Tap readback), by a metal-only change of release 1.3's partition on its spare
cells (plan, section Release 1.5: TAP reads cut off by early block starts). The build folder was
made anew for this run, and make rebuilt releases 1.0 to 1.4 from the committed files: release
1.3's partition ``5_2_route.odb`` and ``6_final.def`` (md5 ``f05cbf9f...``, ``0b388077...``) and
release 1.4's top ``6_final.odb``, ``6_final.def`` and ``6_final.v`` (``65e14913...``,
``74d41128...``, ``ca209643...``) are those of Sign-off 6.

The failure
-----------

With a beat in every cycle and a block start at every beat 16, the partition bench's new run
``cut_read`` requests an active read of bin slot 20 in test cycle 100. On release 1.3's RTL no
answer comes::

    BENCH FAIL cycle 162: register response missing two cycles after its request
    BENCH FAIL cycle 185: watchdog: active Hxx read of slot 20 requested in test cycle 100 has no answer by test cycle 137, 3 past its bound
    BENCH FAIL 2 failures in run cut_read

``cut_read`` then goes on with a script of 408 cycles after the review of the plan (design review,
findings T1 and T3): the whole-block worst case (slot 5 requested with the beat of slot 6, OKAY at
request + 34), a request that meets an early start at the partition's ports (SLVERR at request + 2),
reads one cycle before and after an early start, slot 0 at an early start, reads around a missing
block start and among the ignored beats after it, and reads around gaps in the bins. Each read is
held to the cycle that the interface gives, and the watchdog to 3 cycles past the read's deciding
beat. The run fails on release 1.3's RTL and on a mutant that cuts only reads already pending
(``cut = pending_q & early_start & ~serve``), which answers the meeting read OKAY at request + 23.

``tap_readback`` serves an active read only at the butterfly's read of the slot or in a cycle with
neither a beat nor an update write in flight. ``partition_framing`` restarts the slot count at every
block start, so neither ever comes for slots 16 to 31.

Sources and change list
-----------------------

``eco/tap_cut.patch`` gives ``partition_framing``'s ``early_start`` as an output, cuts a waiting
read at an early start that does not serve it, and sets ``response_valid`` and ``response_error``
in ``partition_registers``. ``make eco3-synth`` synthesizes the patched partition: 11,799 cells,
1,551 registers (release 1.0's synthesis: 11,740 and 1,551).

``eco/tap_cut_changes.tsv`` lists 21 pins: 15 on five spare gates of group 6 (AND2, NAND2, XOR2,
OR2, OAI21), 2 on the NOR2 ``remap1255``, whose old function moves into the OAI21, and the D pins
of ``pending_q``, ``response_valid`` and ``response_error``. ``make eco3-preroute-equiv`` proved
release 1.3's final netlist with the list applied equal to the patched RTL in about a minute (exit
0), and the list without the row of ``response_error``'s D pin came out not equivalent (exit 1).

Layout
------

``make eco3-final`` ran the stages of release 1.4 on release 1.3's final partition in one pass::

    rows 21
    used spares 5 in groups 6
    touched nets 13, created 5, routed again 13 (wires destroyed 8), pruned 0
    nets made special 16248 with 289217 shapes, 13 touched nets routed on M2-M5
    router violations 0
    antenna violations 0

``make eco3-compare`` found the 32,201 components, 235 pins, both special nets and the 16,289
untouched nets equal to release 1.3's, and the 13 changed nets equal to the 13 touched ones, none of
them on M6 or V5. The three spoiled copies failed it. The longest touched net is ``_13709_`` at
10.9 um.

.. image:: eco_3_change.png
   :width: 300

The change on the final GDS (``make eco3-reports``): the five used spares of group 6 in yellow and
the 13 nets routed again in blue, between the framing's flops above and the response flops below.

Timing of the change (``make eco3-reports``, func mode, each layout's own parasitics; these
reports time the partition alone with its port budgets, as the sign-off's slack check does not):

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Release 1.3
     - Release 1.5
     - Worst path through a used spare
   * - slow, setup
     - +32.99 ps
     - +33.00 ps
     - +571.3 ps (AND2 and OR2)
   * - slow, hold
     - +19.64 ps
     - +19.99 ps
     - +110.2 ps (OAI21)
   * - fast, hold
     - +5.36 ps
     - +5.68 ps
     - +51.9 ps (OAI21)

The router's rule check over the change's area with 5 um of margin found 0 violations in both
layouts. The partition's LEF has release 1.3's outline and 235 pins with their 269 shapes
(``make eco3-abstract``); only the order of the supply pins in the file moved.

The top keeps release 1.4's final database, DEF, netlist, parasitics and constraints byte for byte
(``make eco3-top-same``), and its GDS is merged again with the changed partition's.

Sign-off
--------

Partition (``signoff run signoff/butterfly_partition_eco3.toml --record``)::

    PASS  frozen       8 of 8 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 250 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=20.108 period_ns=1.176 setup_slack_ns=0.045813 hold_slack_ns=0.008232 ...
    SIGNOFF PASS butterfly_partition_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This run's bench had ``cut_read`` before its extension. With the extended run, ``signoff run
signoff/butterfly_partition_eco3.toml --only bench,mutants,coverage`` passed all three checks (13,
2 and 3 items; lines 98.9%, branches 99.0%, the same two survivors). The whole sign-off ran on the
extended bench in :doc:`signoff_7`.

Top (``signoff run signoff/dogwood_dfe_eco3.toml --record``)::

    PASS  frozen       13 of 13 items passed, 165 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=169.99 period_ns=1.176 setup_slack_ns=0.043273 hold_slack_ns=0.011145 ...
    SIGNOFF PASS dogwood_dfe_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

A first run of the top stopped at its frozen check, because the sign-off command refuses a start
that is the final layout itself (``frozen.start is the final layout itself``). The top's table is
now release 1.4's, from release 1.3's final top, and ``make eco3-top-same`` stands for the byte
compare with release 1.4. Another first run failed its gate simulation for want of release 1.4's
synthesized netlist, which the fresh build folder lacked and which ``make signoff`` builds first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 partition, 1.4 top
     - Release 1.5
   * - partition setup, hold
     - +45.8 ps, +8.0 ps
     - +45.8 ps, +8.2 ps
   * - top setup, hold
     - +43.3 ps, +11.1 ps
     - +43.3 ps, +11.1 ps
   * - partition cells added, removed, moved, resized; nets rerouted
     - (release 1.3)
     - 0, 0, 0, 0; 13
   * - partition IR drop, VDD and VSS
     - 0.234%, 0.358%
     - 0.234%, 0.358%
   * - top IR drop, VDD and VSS
     - 1.216%, 1.300%
     - 1.216%, 1.300%
   * - power at the workload
     - 169.99 mW
     - 169.99 mW
   * - partition mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - partition coverage, lines and branches
     - 98.9%, 99.0%
     - 98.9%, 99.0%

Project checks
--------------

``make eco3-cut-bench`` builds the partition bench twice in the simulator's compiled mode: ``cut_read``
fails on release 1.3's RTL and passes on release 1.5's. The partition's spare check names the five
used spares from the change list and finds the other 127 gates and tie cells and the tie nets of
the 11 unused groups with dont_touch. Release 1.4's checks of the top ran on the changed partition
with these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state check
     - 400 cycles after reset, 0 with an unknown control output
   * - floorplan and scan targets, pins, regions
     - 10 passed; 1,481 pins where the table puts them; every added cell in its region
   * - scan shift
     - 36 chains pass; ``spare_40_sdfh`` flop 535 of 753 on chain 1
   * - flat timing, whole block
     - setup +40.86 ps slow, hold +8.61 ps fast (release 1.4: +40.86 ps, +8.47 ps)
   * - clock spread, slow
     - 38.9 ps from the mean; port registers 11.6 ps, cfg_clk 76.0 ps; 1,250.4 ohm
   * - port groups against release 1.4
     - 18 rows, every one +0.0 ps (loop setup +43.3 ps, ``time_error`` ports setup +149.6 ps)
   * - hand-off views
     - 30 views in ``build/handoff_eco3``; the partition's spare list marks 5 of 144 used, the
       top's 22 of 540
   * - memory test on the final netlists
     - 48 of 48 macros
   * - IR maps at 1.25 times peak power
     - top VDD 1.216%, VSS 1.300% at 1x, within the share of 1.40%

Release 1.4's sign-off run, which the port groups read, was made on this build folder without the
spare partition's own sign-off run, so its power, IR, levels and record checks failed for want of
that report (``macro.report: there is no file build/signoff_spares/butterfly_partition/report.json``).
Its timing checks, whose tables the port groups read, passed with release 1.4's recorded figures
(setup +43.3 ps, hold +11.1 ps). ``make signoff`` runs the spare partition's sign-off before it.

The partition's mutant draw over the patched RTL keeps two survivors, and no test was added for
them. Survivor 12 (``bist_march.sv`` line 60, an inverted bit of the element in the compare term)
stops the compare in the third March element, which reads back what the second wrote; the register
file models never fail, so the ports cannot tell it from the design. A bench copy that forced the
history macro's read data to 0 during that element caught it (``BIST_STATUS`` 0x2f01 against
0x3f03), but the sign-off's design check refuses a bench that reaches inside the partition, and the
mutant check builds the bench on a flattened netlist. Survivor 110 (``update_control.sv`` line 167,
slot 1's match stuck at 1) differs only when a match and slot 1's timeout meet in one cycle, which
needs ``ERROR_OFFSET`` lowered while an update is busy, against the interface's rule. A k-induction
proof of ``update_control`` alone under that rule passed, with its cover reached and the property
failing at step 10 without the rule; these files are not in the repository.

Not run for release 1.5: the spare check's spoiled copies of the changed partition, whose fault
list needs a used spare flop, and this change uses none. The top's spoiled copies of release 1.4
still run.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit aaf7e02 with an empty home
folder and the locked limits beside it. Every step of releases 1.0 to 1.4 passed (92 steps), and
release 1.5's layout steps passed. Release 1.5's partition sign-off then failed::

    ERROR equiv        0 of 1 items passed, 36 s
            error run: files.synth: there is no file build/eco3/synth/synth.v
    SIGNOFF FAIL butterfly_partition_eco3 (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults

The equivalence before routing compares with the patched RTL, so nothing in ``make signoff`` had
built the patched partition's synthesis that the sign-off reads. ``signoff-eco3`` now builds it before
the partition's sign-off. The top's release run and release 1.5's project checks in that run had
not ended when it was stopped. The whole run from a clean checkout of f79cc7e, with that change,
passed all 111 steps (:doc:`signoff_7`).
