{
  "top": "dogwood_dfe",
  "files": [
    "rtl/dogwood_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/butterfly_partition.sv",
    "rtl/partition_*.sv",
    "rtl/tap_*.sv",
    "rtl/update_*.sv",
    "rtl/sram_*.sv",
    "rtl/bist_*.sv",
    "build/eco2/src/rtl/dogwood_dfe.sv",
    "build/eco2/src/rtl/top_*.sv",
    "build/eco2/src/rtl/dfe_*.sv",
    "build/eco2/src/rtl/axi_*.sv",
    "build/eco2/src/rtl/cdc_*.sv",
    "build/eco2/src/rtl/regbus_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dogwood_tb",
    "files": [
      "build/eco2/src/tb/dogwood_tb_pkg.sv",
      "build/eco2/src/tb/dogwood_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases",
      "build/eco2/src/rtl/dogwood_pkg.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=converge",
      "+test=roundtrip",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_access",
      "+test=phase",
      "+test=midupdate",
      "+test=pause",
      "+test=framing",
      "+test=readback +then=error_power +root=build/eco2/src/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/dogwood_model.py",
  "macros": [
    "butterfly_partition",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dogwood_dfe/config.mk",
    "sdc": [
      "constraints/dogwood_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_rate_gbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA-Based MIMO and Space-Time Processing Platform, EURASIP Journal on Applied Signal Processing, 2006"
    ]
  }
}
