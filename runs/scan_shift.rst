Scan shift 1: every chain of the final netlists
===============================================

``make scan-shift`` on the scripts of commit 383ab9d flushed every scan chain of the partition's
final netlist alone and of the top's final netlist with its eight partitions. The netlists were
those in the build folder: the partition's of :doc:`partition_route_2` (written 12:00 UTC, SHA-256
``8f998f8e...``) and the top's of :doc:`top_route_1` (written 13:53 UTC, SHA-256
``39810964...``). Every chain follows its input at the length that the netlist gives, 4 of 4 in
the partition and 36 of 36 at the top. The same target ran again on the top netlist of a later run
of the top flow, from scripts not yet committed (written 15:31 UTC, SHA-256 ``0e863cea...``), with
the same partition netlist, and gave the same lengths, polarities and passes.

Method
------

``tests/scan/trace_chains.py`` traces each ``scan_out`` bit back through buffers, inverters and
scan flops, which it enters at SI, to the ``scan_in`` bit that feeds it. At the top it passes
through each partition instance from its ``scan_out`` pin to the ``scan_in`` pin that the partition
netlist connects. The trace gives each chain's flops and polarity. It fails when a chain passes
any other cell or starts at another port, when a level's own chains differ from the stitch report
that the flow writes after stitching, when a scan flop is on no chain or on two, and when a scan
enable pin is not driven from ``scan_en`` through buffers or pairs of inverters.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and drives ``core_clk`` and ``cfg_clk``
from one 10 ns clock, as the Dogwood-DFE interface specifies for shift (section Scan and test
ports). Each chain gets 2,048 random bits, one at each falling edge, and its output is read 1 ns
after each bit is applied. A chain's measured length is the smallest delay at which its output
repeats the input, or its complement, in every later cycle, with at least 256 cycles compared. It
must equal the traced length and polarity. Every functional input is left open, so many flops' D
pins carry unknown values that the scan multiplexers must keep off the chains.

The simulator ran the kit's cell models with specify blocks off, from run-time copies renamed for
the L, SL and R cells, in which every flop output has 50 ps of delay. The register files ran from
their models in ``rtl/models``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Length
     - Polarity
   * - partition alone
     - 0 to 3
     - 1,551
     - 387, 388, 388, 388
     - chain 0 inverting, chains 1 to 3 not
   * - top, own flops
     - 0 to 3
     - 2,583
     - 645, 646, 646, 646
     - chain 0 inverting, chains 1 to 3 not
   * - top, partition p
     - 4 + 4p to 7 + 4p
     - 1,551 each
     - 387, 388, 388, 388
     - chain 4 + 4p inverting, the others not

The traced and the measured lengths agree on every chain, and both agree with the stitch reports.
Each chain's polarity follows from its length, because every ``SDFH`` passes on the complement of
its data. Each chain's output stayed unknown for exactly as many cycles as it has flops, so no
flop took a known value from anywhere but its SI pin. The four flops off the chains are the two
stages of each reset synchronizer. Lines from the top's run:

.. code-block:: text

   trace: dogwood_dfe own chains 645 646 646 646 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0, stitch report 645 646 646 646
   trace: 36 chains, 36 traced, 14991 flops on them, 14991 scan flops in dogwood_dfe
   trace: 4 flops and latches without scan: \u_reset.u_cfg_sync.stage1_n$_DFF_PP0_, \u_reset.u_cfg_sync.stage2_n$_DFF_PP0_, \u_reset.u_core_sync.stage1_n$_DFF_PP0_, \u_reset.u_core_sync.stage2_n$_DFF_PP0_
   scan: chain 0 length 645 inverting, unknown for 645 cycles, as traced
   scan: chain 4 length 387 inverting, unknown for 387 cycles, as traced
   scan: 36 chains, 36 pass, 0 fail, 2048 cycles at 10 ns
   scan-shift: top trace exit 0, shift exit 0, 8 s

The whole target took 10.6 s of wall time on 2 simulator threads, 3 s for the partition and 8 s
for the top, trace included, and 9.1 s on the later top netlist. No process took more than 540 MB.

Planted fault
-------------

``make scan-shift-fault`` moves the SI pin of the middle flop of one chain to that flop's scan
enable net, in a copy of each level's netlist, and requires both the trace and the flush to fail
on that chain. Both did, at both levels:

.. code-block:: text

   break: chain 1, flop 195 of 388 (\u_butterfly.data_out_q[40]$_DFF_P_): SI moved from net2348 to the scan enable net net1209
   trace: error: chain 1: chain 1 starts at scan_en, not scan_in[1]
   ERROR: /work/main/tests/scan/scan_shift_tb.sv:132: scan: chain 1 does not follow its input in 2048 cycles
   scan: 4 chains, 3 pass, 1 fail, 2048 cycles at 10 ns
   break: chain 2, flop 324 of 646 (\u_dfe.u_update.tap_q[134]$_DFF_P_): SI moved from _00432_ to the scan enable net net58771
   trace: error: chain 2: chain 2 starts at scan_en, not scan_in[2]
   ERROR: /work/main/tests/scan/scan_shift_tb.sv:132: scan: chain 2 does not follow its input in 2048 cycles
   scan: 36 chains, 35 pass, 1 fail, 2048 cycles at 10 ns
   scan-shift-fault: the broken chain fails at both levels

Two runs of the partition's flush against edited expectations, one with chain 0 non-inverting and
one with chain 2 a flop longer, each failed on that chain alone.

Other runs
----------

Two single runs from copies of the testbench and the models, outside make, were made on the same
netlists:

* With ``cfg_clk`` at 20 ns, its rising edges on every second rising edge of ``core_clk``, chain 0
  of the top did not follow its input and the other 35 passed. Chain 0 starts in the west region,
  where the AXI4-Lite slave's ``cfg_clk`` flops stand, and at half rate those flops shift once for
  every two shifts of their neighbours. This is the reason why shift runs both clocks at 10 ns
  (Dogwood-DFE implementation plan, section Clocks).
* Without the 50 ps at the flop outputs both levels passed as well. The delay stays, so that the
  result does not rest on the order in which the simulator updates clock buffers of different
  depth.

Not checked
-----------

* Timing. The flush has no delay but the 50 ps at flop outputs, so setup and hold of the shift
  paths rest on the timing runs of the ``shift`` mode.
* ``capture``, the change of ``scan_en`` between shift and capture, and ``scan_out`` in ``func``.
* Clock and ``test_mode`` paths are not traced by the script. Only the flush covers them.
* ``make scan-shift`` reads whatever final netlists and stitch reports the build folder holds. A
  stitch report newer than the netlist beside it, as in the middle of a rerun, can fail the trace
  for that reason alone.
