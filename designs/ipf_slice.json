{
  "top": "ipf_slice",
  "files": [
    "rtl/ipf_clock_gate.v",
    "rtl/ipf_sync.v",
    "rtl/ipf_reset_sync.v",
    "rtl/ipf_sram_64x64.v",
    "rtl/ipf_ingress.v",
    "rtl/ipf_header_ctx.v",
    "rtl/ipf_planner.v",
    "rtl/ipf_sequencer.v",
    "rtl/ipf_payload_store.v",
    "rtl/ipf_rewriter.v",
    "rtl/ipf_packer.v",
    "rtl/ipf_egress.v",
    "rtl/ipf_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ipf_tb",
    "files": [
      "rtl/ipf_sram_256x256.v",
      "rtl/ipf_sram_256x32.v",
      "rtl/ipf_apb_slave.v",
      "rtl/ipf_apb_regs.v",
      "rtl/ipf_arbiter.v",
      "rtl/ipf_template_table.v",
      "rtl/ipf_id_counters.v",
      "rtl/ipf_stats.v",
      "rtl/ipf_top.v",
      "tb/ipf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=jumbo",
      "+test=boundaries",
      "+test=errors",
      "+test=stalls",
      "+test=apb",
      "+test=resets",
      "+test=mixed"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ipf_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipf_slice/config.mk",
    "sdc": [
      "flow/ipf_slice/func.sdc"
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