{
  "top": "rmac",
  "files": [
    "build/a1/src/rtl/rmac_sync.sv",
    "build/a1/src/rtl/rmac_reset_sync.sv",
    "build/a1/src/rtl/rmac_clock_gate.sv",
    "build/a1/src/rtl/rmac_sram_data.sv",
    "build/a1/src/rtl/rmac_sram_tag.sv",
    "build/a1/src/rtl/rmac_fill_tracker.sv",
    "build/a1/src/rtl/rmac_lookup.sv",
    "build/a1/src/rtl/rmac_invalidate.sv",
    "build/a1/src/rtl/rmac_host_if.sv",
    "build/a1/src/rtl/rmac_merge_slice.sv",
    "build/a1/src/rtl/rmac_response_slice.sv",
    "build/a1/src/rtl/rmac_regs.sv",
    "build/a1/src/rtl/rmac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.11,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmac_tb",
    "files": [
      "build/a1/src/model/rmac_ref.sv",
      "build/a1/src/tb/rmac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hits +seed=1",
      "+test=backpressure +seed=1",
      "+test=slots +seed=1",
      "+test=order +seed=1",
      "+test=flush +seed=1",
      "+test=sweep +seed=1",
      "+test=tracker,reserve +seed=1",
      "+test=register,flag +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "build/a1/src/doc/interface.rst",
  "model": "build/a1/src/model/rmac_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rmac.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
