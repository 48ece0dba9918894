{
  "top": "dir_slice",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/sram_64x256.v",
    "build/eco/src/rtl/mem_collar.v",
    "build/eco/src/rtl/bank_ingress.v",
    "build/eco/src/rtl/inflight_table.v",
    "build/eco/src/rtl/bank_issue.v",
    "build/eco/src/rtl/dir_lookup.v",
    "build/eco/src/rtl/dir_update.v",
    "build/eco/src/rtl/bank_egress.v",
    "build/eco/src/rtl/dir_bank.v",
    "build/eco/src/rtl/rst_sync.v",
    "build/eco/src/rtl/req_ingress.v",
    "build/eco/src/rtl/req_steer.v",
    "build/eco/src/rtl/rsp_arbiter.v",
    "build/eco/src/rtl/cfg_decoder.v",
    "build/eco/src/rtl/bist_ctrl.v",
    "build/eco/src/rtl/dir_slice.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "build/eco/src/model/dir_ref.sv",
      "build/eco/src/tb/dir_slice_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=bist +seed=3",
      "+test=one_bank +seed=4",
      "+test=two_banks +seed=5",
      "+test=cfg_lanes_full +seed=6",
      "+test=credits_withheld +seed=7",
      "+test=collisions +seed=8",
      "+test=parity +seed=9",
      "+test=opcodes +seed=10",
      "+test=reset +seed=11",
      "+test=mixed +seed=12 +sram_fault=u_bank0.u_sram_p0:200:17:1,u_bank0.u_sram_p1:131:126:0,u_bank0.u_sram_s:63:255:0,u_bank3.u_sram_p1:128:64:1,u_bank2.u_sram_p1:77:3:1:5650"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dir_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "dir_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_slice/setup.tcl",
    "sdc": [
      "constraints/dir_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
