Sign-off 7
==========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit f79cc7e, in a folder of
its own with an empty home folder and the locked limits beside it, as one command over the nine
configurations: the partition, release 1.0's top, release 1.1's ECO, release 1.2's derivative,
release 1.3's two levels, release 1.4's change and release 1.5's two levels, each followed by every
project check on it. Commit f79cc7e is release 1.5's release commit aaf7e02 with one change to the
``signoff-eco3`` recipe: it builds the patched partition's synthesis before the partition's
sign-off, which reads it. The commits after f79cc7e change documents only.

The first such run, from a clean checkout of aaf7e02, passed every step of releases 1.0 to 1.4 and
release 1.5's layout steps, and then failed release 1.5's partition sign-off on a missing file::

    ERROR equiv        0 of 1 items passed, 36 s
            error run: files.synth: there is no file build/eco3/synth/synth.v
    SIGNOFF FAIL butterfly_partition_eco3 (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults

(run record :doc:`eco_3`, section Release run). Before this run, f79cc7e's ``make -o signoff-eco2
signoff-eco3 SIGNOFF_ARGS=--release`` was run in that first run's folder, on its build of releases
1.0 to 1.4: its 25 steps passed in 2,293 s. That trial ran beside the first 38 minutes of this run.

Result
------

The whole command ran in 11,017 s (184 min) and every one of its 111 steps passed::

    SIGNOFF PASS butterfly_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS butterfly_partition_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS butterfly_partition_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff rc 0 elapsed 11017 s

Every configuration passed lock (3 of 3 at the partition and release 1.0's top, 2 of 2 elsewhere)
and record (14 of 14 at the three partitions, 19 of 19 at release 1.0's top, 20 of 20 at every
other top). The 86 steps of releases 1.0 to 1.4 are those of :doc:`signoff_6`; they took 156
minutes here against 118 there, the first 38 of them beside the trial above. Release 1.5 added 25
steps, which ran in 28 minutes: the six layout steps (equivalence before routing and its fault, the
final stage with the views, the compare and its fault, the reports), its two sign-off runs and the
17 project checks of ``project-checks-eco3``.

Release 1.5's figures equal those recorded in :doc:`eco_3`. From the partition's sign-off::

    figures: synth_cells=11793 die_area_um2=6030.3 core_area_um2=5052 cell_area_um2=1953.9 wire_length_um=92065 power_mw=20.108 period_ns=1.176 setup_slack_ns=0.045813 hold_slack_ns=0.008232 timed_endpoints=11064 exceptions=6 excepted_endpoints=0
    drop/VDD   0.23429 % (at most 0.75), 1.64 mV at clkbuf_leaf_33_core_clk (53.298, 86.4)
    drop/VSS   0.35771 % (at most 0.75), 2.5 mV at clkbuf_leaf_30_core_clk (53.352, 26.19)
    mutants    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
               control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    lines      98.908 % (at least 90), 453 of 458 covered

The partition's bench ran its ten runs, ``cut_read`` among them, as extended after the review of the
plan, so the whole sign-off of ``butterfly_partition_eco3`` has now run on the final bench. From the
top's sign-off::

    figures: ... power_mw=169.99 period_ns=1.176 setup_slack_ns=0.043273 hold_slack_ns=0.011145 timed_endpoints=22584 exceptions=10 excepted_endpoints=264 ...
    drop/VDD   1.2164 % (at most 1.4), 8.51 mV at u_partition_0 (51.837, 165.867)
    drop/VSS   1.3001 % (at most 1.4), 9.1 mV at u_partition_6 (202.509, 60.237)

From release 1.5's project checks::

    eco3-top-same: PASS, 5 files equal to release 1.4's, and the GDS merged again
    eco3-cut-bench: PASS, cut_read fails before the change and passes after it
    port-groups: PASS, 14 rows of port groups and the loop within 5 ps of release 1.4
    func     slow    40.86      0.00       25.89     0.00  ...  PASS        (flat timing, setup and hold in ps)
    func     fast    238.68     0.00       8.61      0.00  ...  PASS
    slow    15468      316.7    38.9  ...  PASS                            (clock spread)
    scan: 36 chains, 36 pass, 0 fail, 2048 cycles at 10 ns
    bist-final: PASS; status: PASS, 8 of 8 partitions done, 48 of 48 macros passed, 54 reads of BIST_STATUS, 0 with unknown bits, 0 responses without a request; 3 s
    handoff-check: spares/butterfly_partition.tsv: 5 of 144 spare cells marked used, as eco/tap_cut_changes.tsv names them
    handoff-check: PASS, 30 views in build/handoff_eco3

The port groups' table has 18 rows, every one +0.0 ps against release 1.4.

Databases before and after
--------------------------

The md5 of 68 files was compared between three builds: the working build in which :doc:`eco_3`
recorded release 1.5 (41 of the files; the rest are not in it), the build of the first run from
aaf7e02 after the trial, and this run's build. The files are, for every level, the routed database
where the flow writes one, and the final database, DEF, netlist and parasitics, and for the
partitions and tops that have them the LEF and the three timing views; release 1.1's
``eco_4_route.odb``, release 1.4's and release 1.5's ``hold_2_route.def``. Every file was equal in
every build that holds it. Among them:

.. list-table::
   :header-rows: 1

   * - File
     - md5, every build
   * - partition ``5_2_route.odb``, ``6_final.def``
     - cbdd5549..., 72c9d520...
   * - release 1.0 top ``5_2_route.odb``, ``6_final.def``
     - a250e24e..., 7d4cb474...
   * - release 1.1 ECO ``eco_4_route.odb``, ``6_final.def``
     - b24c47c3..., a690a4f6...
   * - release 1.2 ``5_2_route.odb``, ``6_final.def``
     - 63871133..., 785708ea...
   * - release 1.3 partition ``5_2_route.odb``, ``6_final.def``
     - f05cbf9f..., 0b388077...
   * - release 1.3 top ``5_2_route.odb``, ``6_final.odb``, ``6_final.def``
     - df8f1523..., 2ca81264..., 17cf437c...
   * - release 1.4 ``hold_2_route.def``, ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 8ec4b615..., 65e14913..., 74d41128..., ca209643...
   * - release 1.5 partition ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 37bcc377..., ab91d084..., d5bf2db5...
   * - release 1.5 top ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 65e14913..., 74d41128..., ca209643...

The values of releases 1.0 to 1.4 are those of :doc:`signoff_6`, so every earlier release rebuilds
byte for byte the same, and release 1.5's stages give from a clean checkout the files that
:doc:`eco_3` recorded. The GDS files were not compared, since their headers hold the time at which
they were written.
