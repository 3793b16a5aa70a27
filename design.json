{
  "top": "leeward_viu",
  "files": [
    "rtl/leeward_viu.v",
    "rtl/viu_bank.v",
    "rtl/viu_bundle_queue.v",
    "rtl/viu_butterfly.v",
    "rtl/viu_clock_gate.v",
    "rtl/viu_exec.v",
    "rtl/viu_lane.v",
    "rtl/viu_link.v",
    "rtl/viu_load_port.v",
    "rtl/viu_mul16.v",
    "rtl/viu_mul_array.v",
    "rtl/viu_operand.v",
    "rtl/viu_pred_file.v",
    "rtl/viu_reset_sync.v",
    "rtl/viu_rf_macro.v",
    "rtl/viu_slot_checker.v",
    "rtl/viu_store_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "leeward_viu_tb",
    "files": [
      "tb/viu_model.sv",
      "tb/leeward_viu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=loads,bursts",
      "+test=multiply,overtake,pairs",
      "+test=config,enables",
      "+test=reset",
      "+test=spans",
      "+test=stores",
      "+test=fullwidth,priority,withheld",
      "+test=pairloads"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/viu_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lanes_per_cycle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "From SODA to Scotch: The Evolution of a Baseband",
      "Analyzing the Scalability of SIMD for Next-Generation SDR"
    ]
  }
}
