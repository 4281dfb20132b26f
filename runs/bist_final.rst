Memory test 1: BIST of every partition on the final netlists
=============================================================

``make bist-final`` ran the testbench's ``bist`` case on the final netlists of both levels together,
at commit 36aa589. The Makefile did not include ``tools/bist.mk`` yet, so the target was called as
``make -f Makefile -f tools/bist.mk bist-final``. All 48 register files passed March C- in all eight
partitions, and no read of a status register held an unknown bit.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Written (UTC)
     - SHA-256
   * - top
     - ``build/dogwood_dfe/results/asap7/dogwood_dfe/base/6_final.v``
     - 2026-12-21 17:46:42
     - ``c3f68d38634e...``
   * - partition
     - ``build/butterfly_partition/results/asap7/butterfly_partition/base/6_final.v``
     - 2026-12-21 12:00:55
     - ``8f998f8eb7b8...``, the netlist of :doc:`partition_route_2`

The partition's netlist takes all eight places in the top's netlist. The register files ran from
their models in ``rtl/models``. The standard cells ran from the kit's Verilog models with specify
blocks off, in run-time copies renamed for the L, SL and R cells, with 50 ps on every flop output as
for the scan shift. The bench holds ``scan_en`` and ``test_mode`` low.

By default the target reads each level's ``6_final.v`` from the flow, as the scan shift and flat
timing do. The sign-off command writes its own ``final.v`` from the same final DEF, but only during
a run, and each run empties its folder first. When this run was made, ``build/signoff`` held no
partition run, and the top's run folder held no netlist. Two netlists that the sign-off command had
exported in earlier runs (``build/signoff/top14_slack`` and ``build/signoff/part_cov``) passed the
same target in 3 s, so ``BIST_TOP_NETLIST`` and ``BIST_PARTITION_NETLIST`` can point at a sign-off
run's own netlists.

Method
------

The testbench is unchanged. It reaches the design through its ports only, and its one file read,
``rtl/dogwood_pkg.sv`` for the size parameter, is met by a copy in the run folder. Its ``bist`` case
starts the test in every partition through the broadcast window, sends bins that must be ignored
and a second start that must be ignored, polls each partition's ``BIST_STATUS`` until the done bit
is set, and expects ``00003f03`` (six pass bits, all passed, done). It then reads one slot of each
tap set in every partition, which must be back at its initial value, and lets bins flow again.

``tests/bist_final/bist_final_tb.sv`` instantiates the bench and watches the AXI4-Lite port at each
``cfg_clk`` edge. It pairs every read response with its address, reports any read of a partition's
``BIST_STATUS`` whose data or response holds an X or Z bit, keeps the first status of each partition
with the done bit set, and prints one summary at the end. The target passes only when the simulator
exits 0, the bench prints ``BENCH PASS`` and the summary says PASS, which needs 8 of 8 partitions
done at ``00003f03`` and no unknown bit. A simulation that runs past ``BIST_SECONDS`` (300 s) fails,
and the bench's own watchdog ends a run at 60,000 cycles. The inputs and the verdict go to
``build/bist_final/run/result.log``.

Result
------

.. code-block:: text

   FIGURE bist_macros_passed 48
   bist: done seen 1416 to 1556 cycles after the start
   BENCH PASS
   bist status: PASS, 8 of 8 partitions done, 48 of 48 macros passed, 54 reads of BIST_STATUS, 0 with unknown bits, 0 responses without a request
   bist-final: PASS; status: PASS, 8 of 8 partitions done, 48 of 48 macros passed, 54 reads of BIST_STATUS, 0 with unknown bits, 0 responses without a request; 5 s

The whole target took 4.7 s of wall time on 2 simulator and build threads (1.75 cores on average,
374 MB at most). Earlier runs on a busier machine took 5 to 7 s. The same wrapper on the RTL, run by
hand outside the target, saw the partitions done at the same cycles (1,416 to 1,556 after the
start).

Bad inputs
----------

``make bist-final-fault`` first runs the unchanged netlists, which must pass, and then four bad
inputs, each of which must fail with its own message. The first three are copies of the partition
netlist with one pin of one instance tied to 0 by ``tests/bist_final/tie_macro_pin.py``, so that the
fault is in all eight partitions. The whole target took 25.5 s and passed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message required and seen
     - Time
   * - ``wdata_in[63]`` of ``u_tap_memory.u_tap_b_low`` tied to 0
     - ``done with BIST_STATUS 00003b01, expected 00003f03`` for every partition, 40 of 48 macros
       passed, no unknown bit
     - 3 s
   * - ``wen_in`` of ``u_error_memory`` tied to 0
     - ``BIST_STATUS 000000000000000000x11111000000x1 ... has unknown bits`` (the error memory's pass
       bit and the all-passed bit), 8 reads with unknown bits
     - 4 s
   * - ``ENA`` of ``u_bist.u_clock_gate`` tied to 0
     - ``watchdog: run bist still going after 60000 cycles``, 0 of 8 partitions done
     - 12 s
   * - unchanged netlists with a limit of 1 s
     - ``bist-final: FAIL, no end within 1 s``
     - 1 s

Not checked
-----------

* Timing. The simulation has no delays but the 50 ps on flop outputs, so it says nothing about the
  memory test at 850 MHz, which is left to static timing.
* The register files are behavioral models whose words start unknown. The macros' own behavior at
  power-up and at their pins' timing is not modeled.
* Only seed 1 and only the ``bist`` case ran. The bench's other eleven cases were not run on the two
  final netlists together.
* The test ran with ``test_mode`` and ``scan_en`` low only.
* Unknown bits are looked for in ``BIST_STATUS`` reads alone. Other reads are judged by the bench's
  expected values.
* The sign-off command's netlists of the current layouts were not run, because none existed at the
  time. Nor was the wrapper run in Verilator.
* Every bad input was in the partition netlist and so in all eight partitions. A fault in one
  instance alone, or in the top's path from the AXI4-Lite port to the partitions, was not tried.
