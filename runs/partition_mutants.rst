Partition sign-off miss: surviving mutants
==========================================

The bench catches 23 of the 30 mutants drawn over all of the partition's modules, where 85% (26)
are needed. The 20 drawn in control logic pass with 16 caught (80%, at least 70%). From the whole
run of :doc:`partition_signoff_1`::

   FAIL  mutants      1 of 2 items passed, 1181 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

.. list-table:: Survivors of the draw over all modules
   :header-rows: 1

   * - Mutant
     - Change
   * - 7
     - ``rtl/tap_readback.sv:70``: ``request`` inverted as the condition that loads ``shadow_q``
   * - 9
     - ``rtl/partition_event_counter.sv:16``: bit 13 of the update counter stuck at 0
   * - 11
     - ``rtl/partition_butterfly.sv:66``: reset of ``valid_tap_q`` stuck inactive
   * - 12
     - ``rtl/bist_march.sv:60``: bit 1 of ``element_q`` inverted in ``element_q != 3'd0``
   * - 15
     - ``rtl/update_control.sv:281``: a constant bit inverted in the release of an error slot
   * - 26
     - ``rtl/butterfly_partition.sv:77``: ``reg_req_broadcast`` stuck at 0 in the choice of the
       partition that answers
   * - 28
     - ``rtl/update_control.sv:411``: ``history_write_q`` stuck at 1

Read from the changed lines, and not tried in simulation, the survivors ask for tests of a broadcast
read, a tap readback whose request meets a pending shadow read, an update count past 8,191, a core
reset while a tap read is valid, the March element sequence of the memory test, the release of an
error slot that is paired, and history writes outside a selected block, each checked at the top's
ports. The answer is a better test in the bench, and the RTL and the layout stay as they are. The
miss stands in ``signoff/pending`` as ``butterfly_partition:mutants:all``.

Second run
----------

The bench of commit af0d2a0 added tests for these survivors and was run again with ``--only
design,bench,mutants -j 4`` on the same draw. Mutants 7 (a readback whose request meets a pending
shadow read) and 90 of the control draw (the framing counter) are now caught::

   all: 80 % (at least 85), 24 of 30 caught
   control: 85 % (at least 70), 17 of 20 caught

.. list-table:: Survivors left
   :header-rows: 1

   * - Mutant
     - Why no test at the top's ports shows it
   * - 9
     - Bit 13 of the update counter needs 8,192 swaps, about 524,000 cycles, over the bench's time
       for all its runs.
   * - 11
     - The core reset lasts at least four cycles and clears the next stage, so the leaked valid of
       ``valid_tap_q`` never reaches an output.
   * - 12
     - The compare enable of the memory test only matters with a faulty memory, which the bench
       cannot make.
   * - 15
     - Reachable by reading the mutated netlist, but the short error block tests added in the second
       run do not catch it. Still open.
   * - 26
     - For a broadcast the top always drives ``reg_req_target`` to 0, so the answering partition is
       the same.
   * - 28
     - ``history_write_q`` stuck at 1 rewrites the last collected word with the same data, because the
       address and data registers change only on collected beats.

Mutants 9, 11, 26 and 28 would need a bench at the partition's own ports, which drives its reset and
register bus in ways the top never does; none is written yet.
