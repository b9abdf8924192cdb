{
  "top": "mrtf_lane",
  "files": [
    "rtl/mrtf_lane.v",
    "rtl/lane_config.v",
    "rtl/lane_ingress.v",
    "rtl/lane_align.v",
    "rtl/lane_keys.v",
    "rtl/key_normalize.v",
    "rtl/lane_hash.v",
    "rtl/lane_minmax.v",
    "rtl/lane_bloom.v",
    "rtl/lane_result.v",
    "rtl/skid_buffer.v",
    "rtl/bloom_sram.v",
    "rtl/clock_gate.v"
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
      "rtl/mrtf_top.v",
      "rtl/top_clocking.v",
      "rtl/reset_sync.v",
      "rtl/clock_mux.v",
      "rtl/top_pstat.v",
      "rtl/top_config.v",
      "rtl/top_broadcast.v",
      "rtl/top_prune.v",
      "tb/mrtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stall +seed=2",
      "+test=loads +seed=3",
      "+test=pages +seed=4",
      "+test=prune +seed=5",
      "+test=nulls +seed=6",
      "+test=keys +seed=7",
      "+test=reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=valid +seed=10",
      "+test=empty +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mrtf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/1200/mrtf_lane_func.sdc"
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
