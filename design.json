{
  "top": "auklet_dir",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_divider.v",
    "rtl/clock_switch.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_ctrl.v",
    "rtl/dir_cfg.v",
    "rtl/dir_ingress.v",
    "rtl/dir_tst.v",
    "rtl/dir_bank.v",
    "rtl/dir_egress.v",
    "rtl/auklet_dir.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "auklet_dir_tb",
    "files": [
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram7_256x32.v",
      "model/dir_model.sv",
      "tb/auklet_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=races +seed=3",
      "+test=evict +seed=4",
      "+test=capacity",
      "+test=errors +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=testmode +verilator+rand+reset+2 +verilator+seed+9",
      "+test=footprint",
      "+test=random +seed=7",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dir_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": 1.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
