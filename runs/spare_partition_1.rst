Spare partition 1
=================

The partition ``butterfly_partition`` was laid out again with spare cell groups as
``butterfly_partition_spares`` (``make spare-partition``), from release 1.0's synthesized netlist,
outline rule, macro and grid scripts and a pin table generated from release 1.0's final DEF. Four
runs were needed before the sign-off configuration passed. Each started from the floorplan, since
the changed scripts are inputs of every stage. The flow of the last run is the one committed at
d7c22b2 and 36ab97c.

Runs
----

Run A placed the groups with the reach measured to the middle of a group. A group is 4.914 um wide,
so its end cells stand up to 2.5 um further away, and a count over release 1.2's placed cells gave
misses of up to 1.3 um at the top. The script now plans its grids to the radius less half a group
and one row, 22.3 um. The partition's count is set
by 1% of its cells either way, 12 groups, and only their places in the strip moved.

Run B was signed off and failed one item::

    FAIL  electrical   18 of 19 items passed, 60 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

With every pin placed from the table, the flow skips its first global placement, and the stitch
that release 1.0 runs at its hook would order the chains by the netlist. The spare partition
therefore stitches after global placement, which follows the port buffering, and the buffering had
passed over the ``scan_in`` and ``scan_out`` ports while they were still tied off. The new script
``flow/scan_port_buffers.tcl`` runs after the stitch and puts a buffer at each of the eight scan
pins, as the buffering does for the others.

Run C then failed ``structure``::

    FAIL  structure    5 of 7 items passed, 23 s
            fail undriven: 4 undriven nets and pins not listed under [[allow]] what = "undriven": scan_input_0.A, ...
            fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], ...

The script had given each ``scan_in`` port a new net and left the chain on the port's old net,
whose name is the port's, so the written netlist joined the buffer's output to the port. The port
now keeps its net and the chain's loads move behind the buffer.

Run D passed (``signoff run signoff/butterfly_partition_spares.toml --record --out
build/signoff_spares/butterfly_partition``)::

    PASS  drc          3 of 3 items passed
    SIGNOFF PASS butterfly_partition_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare check (``make spare-check``) on its final DEF::

    core                 12    12    12   12  12  12   12    12    12   12  12    12   12       12       0
    PASS coverage: 11635 logic cells against 12 groups
    PASS chains: lengths 390 391 391 391, 0 links through an odd number of inverters, 12 of 12 spare flops on chains
    check_spares: PASS 12 groups, 11635 logic cells within 25.0 um of every kind, chains 390 391 391 391

The worst distance from a logic cell to a spare of one kind is 21.1 um (tie-low). The spare check
first failed run D's DEF on the flops' scan enable, because repair had put an inverter pair on the
``scan_en`` tree and the check followed buffers only. It now follows buffers and inverters and
wants an even count, as for the clock.

.. image:: spare_partition_1.png

The final layout in grey with the 12 groups marked (``make spare-partition-reports``,
``scripts/spare_picture.py``).

Timing by path group
--------------------

Worst slack in ps, slow corner setup and fast corner hold, from ``make partition-group-timing`` and
``make spare-partition-group-timing`` at placement (ideal clocks) and global route:

.. list-table::
   :header-rows: 1

   * - Group
     - Placement, release 1.0
     - Placement, spares
     - Global route, release 1.0
     - Global route, spares
   * - all registers, setup
     - +91.8
     - +65.7
     - +49.6
     - +17.2
   * - tap update, setup
     - +98.2
     - +65.7
     - +53.6
     - +17.2
   * - butterfly, setup
     - +91.8
     - +93.4
     - +49.6
     - +24.5
   * - tap memories, setup
     - +285.7
     - +215.4
     - +122.5
     - +119.4
   * - bins inputs, setup
     - +362.8
     - +325.1
     - +272.2
     - +258.1
   * - register inputs, setup
     - +260.3
     - +261.7
     - +150.7
     - +185.4
   * - butterfly outputs, setup
     - +281.7
     - +279.0
     - +258.3
     - +257.2
   * - all registers, hold
     - -10.8
     - -7.7
     - +12.1
     - +12.1

The spare partition loses 25 to 35 ps in the tap update's adder chains and the butterfly's
products at global route, and 24 ps at sign-off. Twelve fixed runs of 4.9 um stand in the logic
strip, and the chains now follow the placement, so the placement differs from release 1.0's
everywhere. That the loss comes from the fixed runs in the adders' place, rather than from another
draw of the placer, is not shown. Every group stays positive.

Before and after
----------------

Release 1.0's figures are from its sign-off run in ``build/signoff/butterfly_partition`` (the same
as Sign-off 4), the spare partition's from run D.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Spares
   * - setup, slow corner, func and capture
     - +69.9 ps
     - +45.8 ps
   * - hold, fast corner
     - +10.8 ps
     - +8.0 ps
   * - clock arrival, slow / fast
     - 170.5 / 95.1 ps
     - 170.0 / 95.7 ps
   * - clock skew, slow
     - 13.7 ps
     - 18.0 ps
   * - port register skew
     - 6.6 ps
     - 7.5 ps
   * - clock slew
     - 42.5 ps
     - 41.8 ps
   * - placed cells
     - 14,178
     - 14,138
   * - spare cells
     - 0
     - 144 (12 groups)
   * - hold buffers
     - 1,255
     - 1,144
   * - setup repair buffers
     - 634
     - 541
   * - clock buffers
     - 85
     - 89
   * - port buffers
     - 206
     - 206 (8 of them at the scan pins)
   * - standard cell area
     - 1,950.2 um2
     - 1,953.9 um2
   * - utilization of the core with taps and macros
     - 67.84%
     - 67.91%
   * - scan chains
     - 387, 388, 388, 388
     - 390, 391, 391, 391
   * - power at the workload
     - 20.15 mW
     - 20.11 mW
   * - static drop, VDD / VSS
     - 0.221% / 0.222% (1.55 mV)
     - 0.234% / 0.358% (2.50 mV at a clock leaf at the east keep-out)
   * - wire length
     - 93,505 um
     - 91,983 um
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - outline, pins, supply pins
     - 63.45 x 95.04 um
     - the same; every pin where release 1.0 has it

Cells by kind are from ``scripts/cell_composition.py`` on the final DEFs. The static drop of VSS
rose by 0.95 mV at one clock leaf buffer that the tree placed at the east macros' keep-out; it stays
under half the partition's 0.75% share. The spare check, pin table and abstract comparison,
equivalence, scan shift, memory test and IR maps on this partition are in :doc:`spare_top_1`, which
runs every project check on both levels.
