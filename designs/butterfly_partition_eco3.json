{
  "top": "butterfly_partition",
  "files": [
    "build/eco3/src/rtl/dogwood_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/butterfly_partition.sv",
    "build/eco3/src/rtl/partition_*.sv",
    "build/eco3/src/rtl/tap_*.sv",
    "build/eco3/src/rtl/update_*.sv",
    "build/eco3/src/rtl/sram_*.sv",
    "build/eco3/src/rtl/bist_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "partition_tb",
    "files": [
      "build/eco3/src/tb/dogwood_tb_pkg.sv",
      "build/eco3/src/tb/partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases/workload"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=update",
      "+test=reset",
      "+test=bist",
      "+test=error_slots",
      "+test=framing",
      "+test=sustained",
      "+test=capture",
      "+test=cut_read"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/dogwood_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/butterfly_partition/config.mk",
    "sdc": [
      "constraints/butterfly_partition.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA-Based MIMO and Space-Time Processing Platform, EURASIP Journal on Applied Signal Processing, 2006"
    ]
  }
}
