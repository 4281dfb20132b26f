Partition sign-off 1
====================

The layout of run :doc:`partition_route_1` was signed off twice, each time as a whole with
``signoff run signoff/butterfly_partition.toml -j 6``. The partition RTL was that of commit ae2892c.
The bench runs the partition inside the top level, whose RTL and bench stood uncommitted in the
work tree and changed between the two runs.

In the first run the bench did not build for power and IR, where the top's RTL named a partition
port that the partition does not have::

   ERROR power        0 of 1 items passed, 271 s
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/dogwood_dfe.sv:75:6: Pin not found: 'partition_rst_n'

Four bench runs (``bist``, ``core_reset``, ``midupdate`` and ``readback``) failed on the RTL and on
both netlists alike, so coverage and mutants could not start. A run of ``--only power,ir`` on the
same layout, once the bench built, gave 16.7 mW and a drop of 0.22%.

The second run passed every check of the layout and its timing. It failed two checks that do not
depend on the layout, which :doc:`partition_unread_inputs` and :doc:`partition_mutants` describe::

   FAIL  structure    5 of 6 items passed, 48 s
           fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": reg_req_addr[0], reg_req_addr[1], reg_req_wdata[10], reg_req_wdata[11], reg_req_wdata[12] and 21 more
   FAIL  mutants      1 of 2 items passed, 1181 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL butterfly_partition (not signed off): 25 passed; failed: mutants, structure

.. list-table:: Second run, slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +66.3
     - +256.2
     - +298.0
     - +21.9
     - +15.8
     - +9.1
   * - capture
     - +66.3
     - +256.2
     - +298.0
     - +21.9
     - +15.8
     - +9.1
   * - shift
     - +3,707.2
     - +3,785.8
     - +3,827.6
     - +21.9
     - +15.8
     - +9.1

No endpoint failed, so the total negative slack is 0 in every mode and corner. The worst setup path
runs from ``u_butterfly.bins_tap_q[11]`` to ``u_butterfly.reduced_product_q[108]``, the partial
products of the butterfly, and the worst hold path is a scan path between two of
``u_registers.response_data``.

The run took 20 minutes. It wrote ``runs/signoff.csv`` (``--record``) for the first time.
