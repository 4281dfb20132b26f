{
  "top": "butterfly_partition",
  "files": [
    "rtl/dogwood_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/butterfly_partition.sv",
    "rtl/partition_*.sv",
    "rtl/tap_*.sv",
    "rtl/update_*.sv",
    "rtl/sram_*.sv",
    "rtl/bist_*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "partition_tb",
    "files": [
      "tb/dogwood_tb_pkg.sv",
      "tb/partition_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/workload"],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=update",
      "+test=reset",
      "+test=bist",
      "+test=error_slots",
      "+test=framing",
      "+test=sustained",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dogwood_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/butterfly_partition/config.mk", "sdc": ["constraints/butterfly_partition.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An FPGA-Based MIMO and Space-Time Processing Platform, EURASIP Journal on Applied Signal Processing, 2006"]}
}
