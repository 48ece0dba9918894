{
  "top": "dir_bank",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/mem_collar.v",
    "rtl/bank_ingress.v",
    "rtl/inflight_table.v",
    "rtl/bank_issue.v",
    "rtl/dir_lookup.v",
    "rtl/dir_update.v",
    "rtl/bank_egress.v",
    "rtl/dir_bank.v"
  ],
  "inc": [
    "rtl"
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
    "sync": true
  },
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "rtl/rst_sync.v",
      "rtl/req_ingress.v",
      "rtl/req_steer.v",
      "rtl/rsp_arbiter.v",
      "rtl/cfg_decoder.v",
      "rtl/bist_ctrl.v",
      "rtl/dir_slice.v",
      "model/dir_ref.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_bank0",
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
  "model": "model/dir_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_bank/setup.tcl",
    "sdc": [
      "constraints/dir_bank/flow.sdc"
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
