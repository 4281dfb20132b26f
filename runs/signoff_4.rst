Sign-off 4
==========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 2e2c339, in a folder of
its own with an empty home folder, as one command over the four configurations: the partition,
release 1.0's top, release 1.1's ECO and release 1.2's derivative, each followed by every project
check on it. ``lock`` is not applicable in a checkout without the locked folder beside it.

First run
---------

The first run, at commit 681c457, passed the partition's and release 1.0's release runs and
release 1.0's ten project checks (34 min), and then stopped in the ECO of release 1.1. Its
placement legalized the monitor's 383 new flops up to 150 um from where they were placed, and its
global route then ended with congestion, which the ECO's repair stage treats as a failure.

The first version of the region fix (:doc:`compact_route_1`) had left every register out of the
region step, so the ECO's new flops joined no group and were placed outside every region. The
checkout in which the derivative was built had not run the ECO's stages again after the change.
The second version restores the ECO's placement, and the ECO and the derivative were rebuilt byte
for byte the same before this run.

Result
------

The whole command ran in 4,319 s (72 min) and every one of its 35 steps passed::

    SIGNOFF PASS butterfly_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff rc 0 elapsed 4319 s

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Record
     - Project checks
   * - ``butterfly_partition``
     - SIGNOFF PASS, 28 passed
     - 14 of 14
     - partition floorplan and equivalence, counted in release 1.0's ten
   * - ``dogwood_dfe`` (release 1.0)
     - SIGNOFF PASS, 29 passed
     - 19 of 19
     - ten, all PASS
   * - ``dogwood_dfe_eco1`` (release 1.1)
     - SIGNOFF PASS, 30 passed (frozen 6 of 6, goals 8 of 8)
     - 20 of 20
     - eleven, all PASS
   * - ``dogwood_dfe_compact`` (release 1.2)
     - SIGNOFF PASS, 29 passed (goals 6 of 6)
     - 20 of 20
     - ten, all PASS

The derivative's figures equal those of :doc:`compact_signoff_1`: die 83,516 um2, setup +15.6 ps,
hold +10.8 ps, 170.43 mW, DRC clean in 171 of 851 windows, flat timing +15.3 ps setup and +9.8 ps
hold. The pin check of this commit's Makefile compares the derivative's final DEF with the pin
table too, and passed.

The same command without ``--release`` over the three earlier configurations, on a rebuild of
commit f95bd6d in the working checkout at the start of this work, passed all 24 steps in 56 min.
CI (``.ci/run``) on a clean clone of the same commit 2e2c339 with an empty home folder passed 12 of
12 in 9 min 41 s.
