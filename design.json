{
  "top": "mangalore_lq",
  "files": [
    "rtl/lq_pkg.sv",
    "rtl/lq_sync.sv",
    "rtl/lq_clock_gate.sv",
    "rtl/lq_mbist_collar.sv",
    "rtl/lq_ram_rf32x46.sv",
    "rtl/lq_ram_sp256x32.sv",
    "rtl/lq_cam.sv",
    "rtl/lq_bloom.sv",
    "rtl/lq_bank_ctrl.sv",
    "rtl/lq_oldest.sv",
    "rtl/lq_payload.sv",
    "rtl/lq_bank.sv",
    "rtl/lq_alloc.sv",
    "rtl/lq_wroute.sv",
    "rtl/lq_fanout.sv",
    "rtl/lq_merge.sv",
    "rtl/lq_ssit.sv",
    "rtl/lq_regs.sv",
    "rtl/lq_mbist_ctrl.sv",
    "rtl/lq_tap.sv",
    "rtl/mangalore_lq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mangalore_lq_tb",
    "files": [
      "sim/lq_macro_fault_pkg.sv",
      "tb/lq_ref_model.sv",
      "tb/mangalore_lq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random_snoops +seed=3",
      "+test=random_short +seed=5",
      "+test=collisions",
      "+test=review",
      "+test=registers",
      "+test=resets +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=resets +seed=56 +verilator+rand+reset+2 +verilator+seed+56",
      "+test=mbist",
      "+test=mbist_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lq_ref_model.sv",
  "macros": [
    "lq_bank",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "flow/sdc/mangalore_lq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_searches_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
