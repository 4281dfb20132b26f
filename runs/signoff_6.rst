Sign-off 6
==========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 4a2ee2e, in a folder of
its own with an empty home folder and the locked limits beside it, as one command over the seven
configurations: the partition, release 1.0's top, release 1.1's ECO, release 1.2's derivative,
release 1.3's two levels and release 1.4's change, each followed by every project check on it. The
commits after 4a2ee2e up to the release commit change documents only.

Result
------

The whole command ran in 7,086 s (118 min) and every one of its 86 steps passed::

    SIGNOFF PASS butterfly_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS butterfly_partition_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff rc 0 elapsed 7086 s

Every configuration passed lock (3 of 3 at the partition and release 1.0's top, 2 of 2 elsewhere)
and record (14 of 14 at both partitions, 19 of 19 at release 1.0's top, 20 of 20 at every other top).
Release 1.4 added 28 steps: its sign-off, the seven layout steps (equivalence before routing and its
fault, the final stage, the compare and its fault, the pruning's fault, the reports), the monitor's
bench and the 19 project checks of ``project-checks-eco2``. Release 1.4's figures equal those
recorded from :doc:`eco_2` (setup +43.3 ps, hold +11.1 ps, 169.99 mW, 47 nets rerouted).

Databases before and after
--------------------------

The md5 of each file below in the working build, made before release 1.4's changes to shared
scripts, and in this run's build:

.. list-table::
   :header-rows: 1

   * - File
     - md5, both builds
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

The values of releases 1.0 to 1.3 are those of :doc:`signoff_5`, so releases 1.0 to 1.3 rebuild
byte for byte the same, and release 1.4's stages give the same files from a clean checkout as in
the working build. The GDS files were not compared, since their headers hold the time at which they
were written.
