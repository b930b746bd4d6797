{
  "top": "ipf_top",
  "files": [
    "rtl/ipf_clock_gate.v",
    "rtl/ipf_sync.v",
    "rtl/ipf_reset_sync.v",
    "rtl/ipf_sram_64x64.v",
    "rtl/ipf_sram_256x256.v",
    "rtl/ipf_sram_256x32.v",
    "rtl/ipf_ingress.v",
    "rtl/ipf_header_ctx.v",
    "rtl/ipf_planner.v",
    "rtl/ipf_sequencer.v",
    "rtl/ipf_payload_store.v",
    "rtl/ipf_rewriter.v",
    "rtl/ipf_packer.v",
    "rtl/ipf_egress.v",
    "rtl/ipf_slice.v",
    "rtl/ipf_apb_slave.v",
    "rtl/ipf_apb_regs.v",
    "rtl/ipf_arbiter.v",
    "rtl/ipf_template_table.v",
    "rtl/ipf_id_counters.v",
    "rtl/ipf_stats.v",
    "rtl/ipf_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipf_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "ipf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipf_top/config.mk",
    "sdc": [
      "flow/ipf_top/func.sdc"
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