{
  "top": "dogwood_dfe",
  "files": [
    "build/eco3/src/rtl/dogwood_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/butterfly_partition.sv",
    "build/eco3/src/rtl/partition_*.sv",
    "build/eco3/src/rtl/tap_*.sv",
    "build/eco3/src/rtl/update_*.sv",
    "build/eco3/src/rtl/sram_*.sv",
    "build/eco3/src/rtl/bist_*.sv",
    "build/eco3/src/rtl/dogwood_dfe.sv",
    "build/eco3/src/rtl/top_*.sv",
    "build/eco3/src/rtl/dfe_*.sv",
    "build/eco3/src/rtl/axi_*.sv",
    "build/eco3/src/rtl/cdc_*.sv",
    "build/eco3/src/rtl/regbus_*.sv"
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
      "build/eco3/src/tb/dogwood_tb_pkg.sv",
      "build/eco3/src/tb/dogwood_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases",
      "build/eco3/src/rtl/dogwood_pkg.sv"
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
      "+test=readback +then=error_power +root=build/eco3/src/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/dogwood_model.py",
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
