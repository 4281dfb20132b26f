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

Third run
---------

A bench at the partition's own ports, ``partition_tb`` in ``tb/partition_tb.sv``, was added to the
partition's sign-off as an extra bench beside the top's. It drives ``butterfly_partition`` alone, with
its own clock at the sign-off period, its own reset and register bus driver, and a neighbor that returns
an error block for every butterfly block. Every butterfly output and every register response is checked
in every cycle against a reference of the partition that the bench keeps, built on the update rules of
the Dogwood-DFE interface (sections Butterfly, Tap update and Register bus between top and
partitions). A port that is not answering must hold all its response outputs low.

The bench takes its latencies at the partition's ports from the Dogwood-DFE implementation plan
(section Pipeline), in which the top adds one register on each side of every partition port. A beat at ``bins_*`` appears at
``butterfly_*`` 6 cycles later, a register answers 2 cycles after its request, and an error block starts
``ERROR_OFFSET`` + 2 cycles after its butterfly block start. The partition registers ``rst_n`` on entry,
so a single cycle of ``rst_n`` low resets it, and its inputs count from the second cycle with ``rst_n``
high. A read of a status or counter register may return the value of any cycle from 3 before to 1 after
its request, because the interface leaves that cycle open.

.. list-table:: Runs of the partition bench
   :header-rows: 1

   * - Run
     - Case
   * - ``registers``
     - reset values, field widths, unmapped and read-only words, requests for other partitions, and
       broadcast writes and reads with every target, for ``partition_id`` 0, 5, 2 and 7
   * - ``update``
     - updates and swaps over continuous and gapped blocks with full-scale bins, all taps of both sets
       read back, active ``TAP`` reads while beats flow
   * - ``reset``
     - resets of one and four cycles in mid-traffic, with a ``TAP`` read pending, error blocks in flight
       and a block start and a ``TAP`` read during the initialization that follows
   * - ``bist``
     - the memory test alone and in the middle of an update, with bins, a ``TAP`` read and a second start
       while it runs
   * - ``error_slots``
     - ``ERROR_OFFSET`` = 128 with one error block withheld, so that history slot 3 holds error slot 0
       when the enable is cleared, then traffic that needs both error slots
   * - ``framing``
     - early and missing block starts in the middle of updates
   * - ``sustained``
     - one swap every two blocks, 8,695 swaps in 556,688 cycles

The seven runs take 4.4 s together in the sign-off's own build, 4.3 s of it in ``sustained``. The run
``--only design,bench,mutants -j 4`` on the same draw, with the bench of commit 4dc21a7, gives::

   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
   note: all: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - First run
     - Second run
     - Third run
   * - all modules (26 needed)
     - 23 of 30
     - 24 of 30
     - 28 of 30
   * - control logic (14 needed)
     - 16 of 20
     - 17 of 20
     - 19 of 20

The partition bench catches mutants 9 (``sustained``), 11 (``reset``), 15 and 104 (``error_slots``), 26
(``registers``) and 93 (``bist``). Mutant 15 leaves error slot 0 busy when history slot 3, its owner, is
cancelled. The traffic after the enable is set again then has one error slot, and a paired error block
that finds none cancels its selection. Mutant 104 stops the collection into another slot when history
slot 1 is cancelled, so a later pass reads stale history.

.. list-table:: Survivors left
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - 12
     - The compare enable of the memory test only matters with a faulty memory. The partition has no port
       that injects a fault, and a bench may neither reach inside the design nor replace the macro model.
   * - 28
     - With ``test_mode`` low, ``history_write_q`` stuck at 1 rewrites the last collected word with its own
       value, because the address and data registers load only on collected beats. With ``test_mode``
       high every clock gate is open and the stuck write would overwrite a waiting history slot, but the
       interface states no function for the partition in that mode, and the configuration registers then
       load from the idle register bus, so no check was written.
   * - 109
     - Slot 1 loses its timeout only in a cycle in which another slot matches an error block while slot 1
       is overdue. With one selection per block start and ``ERROR_OFFSET`` unchanged while an update is
       busy, as the interface asks, two waiting selections never reach the match time in one cycle. This
       is reasoned from the RTL and not proved.

Both bars are now met, so the row ``butterfly_partition:mutants:all`` in ``signoff/pending`` has
nothing failing under it, and the sign-off fails its ``pending/all`` item until the row is removed. An
extra bench does not count at a release, where the top's bench alone gives 80% (24 of 30) and 85%
(17 of 20), so the partition still misses the release bar for the draw over all modules.

Coverage of the partition with both benches (``--only coverage -j 4``) is 98.9% of lines (453 of 458)
and 98.5% of branches (191 of 194). The top's bench alone gives 98.9% and 98.5% as well, so the
partition bench adds no coverage at this resolution. Not reached are the saturation of the event counters, a selection that
is paired and cancelled in the same cycle, and the idle arm of the memory test controller's start.

Fourth run: the partition's own bench at a release
---------------------------------------------------

A release counts only a level's own bench, and the partition's own bench was the top's, with the
partition as ``dut.u_partition_0``. That bench alone caught 24 of the 30 mutants over all modules,
where 26 are needed. Of its six survivors, 11 (a reset of one cycle) and 26 (a broadcast with a
target other than 0) cannot be reached from the top's ports at all, and 9 needs 8,192 swaps, about
524,000 cycles of the whole top, far over the bench's time. The top's bench could therefore not meet
the release bar, however it was extended.

``partition_tb`` is now the partition's bench, under the key ``bench`` of the partition's design
description, and the ``[[extra_bench]]`` entry is gone. Two runs were added and one was extended:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``workload``
     - The top's ``workload`` vector set as partition 0 sees it behind the top's input registers: 41
       blocks of random QPSK bins at full rate, the neighbor's error blocks, and the set's broadcast
       writes, which enable the tap update. Besides the bench's own reference, the butterfly outputs
       are compared with partition 0's lane of the set's expected butterfly stream, eight cycles
       later than the bins, and the bench's final state with the set's final reads of partition 0.
       This is the first run, so the partition's power comes from it.
   * - ``update``
     - Added: ``BUTTERFLY_STEP`` written in the middle of either pass, tap reads of both sets while
       beats flow with each set active in turn (one more swap between the two), and all taps read
       after each.
   * - ``capture``
     - ``test_mode`` high and ``scan_en`` low, so every clock gate is open. Updates run with
       gaps and with the bins stopped after a selected block and after the block that follows it.
       The register bus holds its last request, because the configuration registers then load
       from it in every cycle.

The interface states no function for capture mode beyond the open clock gates. The ``capture`` run
expects the outputs of ``func`` there. This holds for this RTL because every register behind a
clock gate of the partition either holds its value in logic (the memory test controller) or is read
only together with a valid that is registered without a gate (the history and error write registers
and the gradient pipeline). The configuration registers are the exception and load from the bus
whenever it holds their address, so the bench holds the bus at its last request, and a read of one
of them carries the register's own value as write data.

Both new checks of ``workload`` were seen to fail once, on a copy of the set with one bin bit
flipped (``butterfly outputs ... the workload's partition 0 gives ...``) and on one with an
``UPDATE_COUNT`` of 0x13 in its final reads (``reference gives 00000012 at 8020 after the
workload``).

A run with ``--release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs every check: drop
--only``), and a whole run is not made here. With no extra bench configured, every run of the mutant
check is the partition's own bench, which is what binds at a release, so the narrowest run that shows
the release bars is ``signoff run signoff/butterfly_partition.toml --only design,bench,mutants -j 3``.
On the bench of commit a83b405, run on 2026-12-21 with the default draw, it gives::

   PASS  mutants      2 of 2 items passed, 210 s
     all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

.. list-table:: Mutants caught by the benches that count at a release
   :header-rows: 1

   * - Draw
     - Top's bench (third run)
     - Partition bench, before the new cases
     - Partition bench (fourth run)
   * - all modules (26 needed)
     - 24 of 30
     - 27 of 30
     - 29 of 30
   * - control logic (14 needed)
     - 17 of 20
     - 17 of 20
     - 19 of 20

The partition bench alone, before the new cases, left mutants 12, 27 and 28 and 95, 102 and 109,
where the top's bench had caught 27, 95 and 102 (in ``readback``, ``framing`` and ``midupdate``). The
new cases catch them all but 12 and 109:

* 27 reads the beat's slot from set A's low macro while set B is active, which a shadow read of Hxx
  or Hxy during a beat shows (``update``).
* 95 writes set A's high macro together with set B's while set A is active. It shows in the shadow
  set's Hyx and Hyy after a swap made with set A active (``update``). Every earlier readback came
  after an even number of swaps, when the next update had already rewritten those words.
* 102 samples the step in every cycle instead of at the first pass, so a step written during the
  passes changes the running update (``update``).
* 28 writes the history memory in every cycle. With the clock gates working, its address and data
  registers hold the last collected beat, so it rewrites that word with its own value. With them
  open it writes idle bins into the waiting slot after its last beat (``capture``).

The nine runs take 3.9 s together in the sign-off's own build (``rtl_simulation_s``). Mutant 23 was
proved equivalent by the command, and 91 and 101 of the control draw were set aside by its rule.

.. list-table:: Survivors and why no test at the ports reaches them
   :header-rows: 1

   * - Mutant
     - Change and argument
   * - 12
     - ``rtl/bist_march.sv:60``, bit 1 of ``element_q`` inverted in ``element_q != 3'd0`` of the
       compare enable, which then differs only in elements 0 and 2. In element 0 ``phase_q`` is
       always 0, so there is no compare either way. In element 2 (read 1, write 0, ascending) the
       compares are lost, but every address still holds the ones of element 1 when element 2 reads
       it, so a fault-free memory never mismatches there. The macros see only the collar's inputs
       while the test runs, and every run of the test starts again with element 0, so no sequence at
       the ports makes a memory differ from what the test wrote. A bench may neither reach inside
       the design nor replace the macro model, and the command's proof cuts the macros out, so it
       cannot decide this mutant.
   * - 109
     - ``rtl/update_control.sv:167``, ``match_slot == 2'(slot)`` stuck at 1 in the timeout, so a
       waiting slot does not time out in a cycle in which another slot matches an error block start.
       A waiting slot stops waiting, paired, cancelled or timed out, in the cycle in which its timer
       reaches ``ERROR_OFFSET`` + 8. Another slot can reach that count in the same cycle only if
       both were selected in the same cycle, which one selection per block start rules out. The difference therefore needs a slot
       already past its count, which only a smaller ``ERROR_OFFSET`` written while it waits can
       make, and that write must take effect in the very cycle of another slot's matching error block
       start. The interface asks that ``ERROR_OFFSET`` be changed only while no update is busy, and
       leaves open the order of a register write and a stream event in the same cycle, so no check
       of that case can be written. Even then the mutant only moves that cancel one cycle later.
       This is reasoned from the RTL and not proved.

Coverage of the partition with this bench alone (``--only coverage -j 3``) is 98.9% of lines (453 of
458) and 99.0% of branches (192 of 194). Not reached are the saturation of the event counters and a
selection that is paired and cancelled in the same cycle. The bench passes on the synthesized and
the final netlist from three random starts and from all ones (``--only gatesim -j 3``, 18 of 18
items, on the synthesized netlist and the final layout that the build tree held at the time).

The partition's power now comes from this bench's ``workload`` run. With ``--only power -j 3`` on the
final layout in the build tree it is 20.15 mW at the typical corner over 1,855.7 ns, 13.47 mW of it
in the register files. The top's workload run gave 16.81 mW over 5,296.7 ns (Partition route 2), of
which the stream cycles of the vector set were about a third, the rest being reset, configuration and
readback through AXI4-Lite. The top counts every partition copy with this run's power, so the top's
power and the IR maps at 1.25 times peak power change with the next whole run of both levels. The
partition's own drop at this power (``--only ir -j 3``) is 0.221% on VDD and 0.222% on VSS (1.55 mV,
at most 0.75%), against 0.221% and 0.213% in Partition route 2, because the register files, whose
estimated power is unchanged, set the worst points.

Not run here: the whole sign-off and ``--release`` itself. The top's power and drop at the new
partition power were not run.
