Sign-off 5
==========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit 4600c66, in a folder of
its own with an empty home folder and the locked limits beside it, as one command over the six
configurations: the partition, release 1.0's top, release 1.1's ECO, release 1.2's derivative and
release 1.3's two levels, each followed by every project check on it.

Result
------

The whole command ran in 5,999 s (100 min) and every one of its 58 steps passed::

    SIGNOFF PASS butterfly_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dogwood_dfe_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS butterfly_partition_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dogwood_dfe_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff rc 0 elapsed 5999 s

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Lock, record
     - Project checks
   * - ``butterfly_partition``
     - SIGNOFF PASS, 29 passed
     - lock 3 of 3, record 14 of 14
     - with release 1.0's top
   * - ``dogwood_dfe``
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, record 19 of 19
     - 10 of 10
   * - ``dogwood_dfe_eco1``
     - SIGNOFF PASS, 31 passed, frozen 6 of 6
     - lock 2 of 2, record 20 of 20
     - 12 of 12
   * - ``dogwood_dfe_compact``
     - SIGNOFF PASS, 30 passed, goals 6 of 6
     - lock 2 of 2, record 20 of 20
     - 10 of 10
   * - ``butterfly_partition_spares``
     - SIGNOFF PASS, 29 passed
     - lock 2 of 2, record 14 of 14
     - 7 of 7
   * - ``dogwood_dfe_spares``
     - SIGNOFF PASS, 30 passed, goals
     - lock 2 of 2, record 20 of 20
     - 14 of 14

The record items compare each run's figures with those in ``runs/signoff.csv`` (Spare partition 1,
Spare top 1 and the earlier records), and all are equal. The spare levels' final DEFs are byte for
byte those of the runs in :doc:`spare_partition_1` and :doc:`spare_top_1` (md5 0b388077... and
17cf437c...).

Releases 1.0 to 1.2
-------------------

Release 1.3 changed flow scripts that the earlier releases share (the clock distribution, the
checksum macro) and dropped their dead placement line ``HOLD_SLACK_MARGIN = 10``. Their databases
before release 1.3 (built at 38ab735) and from this run:

.. list-table::
   :header-rows: 1

   * - File
     - md5 before
     - md5 after
   * - partition ``5_2_route.odb``
     - cbdd55495b98e8c47432e886e7c8d7dc
     - cbdd55495b98e8c47432e886e7c8d7dc
   * - partition ``6_final.def``
     - 72c9d520aed08028e09f4996ab128d82
     - 72c9d520aed08028e09f4996ab128d82
   * - release 1.0 top ``5_2_route.odb``
     - a250e24efb58c28748b68e91923675a6
     - a250e24efb58c28748b68e91923675a6
   * - release 1.0 top ``6_final.def``
     - 7d4cb474bbfc414c02ad6516d2367535
     - 7d4cb474bbfc414c02ad6516d2367535
   * - release 1.1 ECO ``eco_4_route.odb``
     - b24c47c3c73e6736bca18e639fdc7365
     - b24c47c3c73e6736bca18e639fdc7365
   * - release 1.1 ECO ``6_final.def``
     - a690a4f62f089af4faeb9a3592324a8c
     - a690a4f62f089af4faeb9a3592324a8c
   * - release 1.2 ``5_2_route.odb``
     - 63871133eb3523c143f9c49cdf6ece53
     - 63871133eb3523c143f9c49cdf6ece53
   * - release 1.2 ``6_final.def``
     - 785708eaed961bc59dc4bff077949ddf
     - 785708eaed961bc59dc4bff077949ddf

Their sha256 values (c19ec809... and d2038523... for release 1.0's top, b1ccfbc3... for the ECO's
DEF, c2eb2c07... and 86a2a8f7... for release 1.2) are the ones recorded in Compact route 1. Before
the run, release 1.0's top and release 1.2 were also rebuilt without the dead line in build folders
of their own, with the same files. The final GDS files were not compared, since their headers hold
the time at which they were written.

CI (``.ci/run`` on a clean clone of 4600c66 with an empty home folder) passed 14 of 14 targets in
905 s, while this run shared the machine.
