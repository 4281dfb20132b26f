Partition equivalence 1
=======================

The partition netlist after global placement and scan stitching was proved equal to the partition
RTL, and two copies of it with one gate changed were shown to fail the check. The RTL was that of
commit ae2892c (``GRADIENT_MULTIPLIERS`` = 2), unchanged up to commit 5d01a87, whose flow placed it.

The flow ran in a folder of its own, so that the partition's working build was not touched, with
4 threads::

   make partition-equiv PARTITION_BUILD=build/equiv/flow THREADS=4 PARTITION_THREADS=4

From an empty folder this synthesized, floorplanned and placed the partition (1,551 scan flops
stitched into 4 chains of 387, 388, 388 and 388) and ran the check, in 55 s in all. With the
placement in place the target alone took 10.7 s, of which the proof took 7.9 s and 332 MB. The
netlist written from the partition build's own ``3_3_place_gp`` database was byte for byte the same,
and its check passed as well.

The check compared 80 output bits and 866 pins of the six register files, which stay black boxes,
with ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` left out of both designs. Registers
were matched freely, because synthesis joins and drops some (1,587 in the RTL, 1,559 in the
netlist), and no reset was assumed.

Bad inputs
----------

Each copy was made from the written netlist by one ``sed`` substitution of the cell name and run as
``make partition-equiv EQUIV_NETLIST=COPY EQUIV_DIR=build/equiv/NAME``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Changed gate
     - Result
     - Exit
     - Time
   * - as placed
     - none
     - equivalent
     - 0
     - 7.9 s
   * - copy A
     - ``_14674_`` from ``AOI21x1`` to ``OAI21x1``, at the D pin of ``u_butterfly.result_sum_q[5]``
     - not equivalent, ``butterfly_data[5]`` differs 14 cycles into a trace
     - 1
     - 6.4 s
   * - copy B
     - ``_13870_`` from ``AND2x2`` to ``OR2x2``, in the write enable of the low tap macros
       (from ``u_update_gradient.high_write_q``)
     - no answer within the search budget
     - 2
     - 427 s

The target failed on both copies, since it passes on exit 0 alone. Copy B shows a weakness. Its
change reaches only the write enable of a tap macro, and that enable acts only while an update
writes the shadow set, which takes a long run of blocks and a paired error block after
initialization. The search found no such run and ended without a trace. A job edited by hand to
name ``rst_n`` low for 3 cycles as the reset ended the same way after 519 s. A fault this deep in
the update therefore fails CI only after about 7 minutes (7 min 9 s for the whole target), and
with no trace to debug from.

Not checked
-----------

* The ``capture`` and ``shift`` modes and the scan chains themselves.
* A one-to-one pairing of registers.
* Clock crossings and glitches: the partition has the one clock ``core_clk``.
* The 886 tap cells, which have no pins and were dropped.
