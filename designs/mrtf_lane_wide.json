{
  "top": "mrtf_lane",
  "files": [
    "build/wide/src/rtl/mrtf_lane.v",
    "build/wide/src/rtl/lane_config.v",
    "build/wide/src/rtl/lane_ingress.v",
    "build/wide/src/rtl/lane_align.v",
    "build/wide/src/rtl/lane_keys.v",
    "build/wide/src/rtl/key_normalize.v",
    "build/wide/src/rtl/lane_hash.v",
    "build/wide/src/rtl/lane_minmax.v",
    "build/wide/src/rtl/lane_bloom.v",
    "build/wide/src/rtl/lane_result.v",
    "build/wide/src/rtl/skid_buffer.v",
    "build/wide/src/rtl/bloom_sram.v",
    "build/wide/src/rtl/clock_gate.v",
    "build/wide/src/rtl/sram_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.834
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrtf_tb",
    "files": [
      "build/wide/src/rtl/mrtf_top.v",
      "build/wide/src/rtl/top_clocking.v",
      "build/wide/src/rtl/reset_sync.v",
      "build/wide/src/rtl/clock_mux.v",
      "build/wide/src/rtl/top_pstat.v",
      "build/wide/src/rtl/top_config.v",
      "build/wide/src/rtl/top_broadcast.v",
      "build/wide/src/rtl/top_prune.v",
      "build/wide/src/tb/mrtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wide/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane7",
    "plusargs": [
      "+test=workload +seed=1 +cases=build/wide/src/tests/cases/",
      "+test=stall +seed=2 +cases=build/wide/src/tests/cases/",
      "+test=loads +seed=3 +cases=build/wide/src/tests/cases/",
      "+test=pages +seed=4 +cases=build/wide/src/tests/cases/",
      "+test=prune,string_pages +seed=5 +cases=build/wide/src/tests/cases/",
      "+test=nulls +seed=6 +cases=build/wide/src/tests/cases/",
      "+test=keys,strings,low_bits +seed=7 +cases=build/wide/src/tests/cases/",
      "+test=reset +seed=8 +cases=build/wide/src/tests/cases/",
      "+test=reset_sweep +seed=9 +cases=build/wide/src/tests/cases/",
      "+test=valid +seed=10 +cases=build/wide/src/tests/cases/",
      "+test=empty +seed=11 +cases=build/wide/src/tests/cases/",
      "+test=random,bits_sweep,owed_beats,held_rows,page_latency +seed=12 +cases=build/wide/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/wide/src/model/mrtf_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/wide/mrtf_lane_func.sdc"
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
