{
  "top": "mrtf_top",
  "files": [
    "build/str8/src/rtl/mrtf_top.v",
    "build/str8/src/rtl/top_clocking.v",
    "build/str8/src/rtl/reset_sync.v",
    "build/str8/src/rtl/clock_mux.v",
    "build/str8/src/rtl/top_pstat.v",
    "build/str8/src/rtl/top_config.v",
    "build/str8/src/rtl/top_broadcast.v",
    "build/str8/src/rtl/top_prune.v",
    "build/str8/src/rtl/mrtf_lane.v",
    "build/str8/src/rtl/lane_config.v",
    "build/str8/src/rtl/lane_ingress.v",
    "build/str8/src/rtl/lane_align.v",
    "build/str8/src/rtl/lane_keys.v",
    "build/str8/src/rtl/key_normalize.v",
    "build/str8/src/rtl/lane_hash.v",
    "build/str8/src/rtl/lane_minmax.v",
    "build/str8/src/rtl/lane_bloom.v",
    "build/str8/src/rtl/lane_result.v",
    "build/str8/src/rtl/skid_buffer.v",
    "build/str8/src/rtl/bloom_sram.v",
    "build/str8/src/rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.834
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mrtf_tb",
    "files": [
      "build/str8/src/tb/mrtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/str8/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/str8/src/tests/cases/",
      "+test=stall +seed=2 +cases=build/str8/src/tests/cases/",
      "+test=loads +seed=3 +cases=build/str8/src/tests/cases/",
      "+test=pages +seed=4 +cases=build/str8/src/tests/cases/",
      "+test=prune,string_pages +seed=5 +cases=build/str8/src/tests/cases/",
      "+test=nulls +seed=6 +cases=build/str8/src/tests/cases/",
      "+test=keys,strings +seed=7 +cases=build/str8/src/tests/cases/",
      "+test=reset +seed=8 +cases=build/str8/src/tests/cases/",
      "+test=reset_sweep +seed=9 +cases=build/str8/src/tests/cases/",
      "+test=valid +seed=10 +cases=build/str8/src/tests/cases/",
      "+test=empty +seed=11 +cases=build/str8/src/tests/cases/",
      "+test=random +seed=12 +cases=build/str8/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/str8/src/model/mrtf_model.py",
  "macros": [
    "fakeram_256x64",
    "mrtf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/1200/mrtf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
