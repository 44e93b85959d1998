{
  "top": "hcb",
  "files": [
    "rtl/hcb_pkg.sv",
    "rtl/hcb_sync.sv",
    "rtl/hcb_reset_sync.sv",
    "rtl/hcb_reset_copy.sv",
    "rtl/hcb_clock_gate.sv",
    "rtl/hcb_late_select.sv",
    "rtl/hcb_sram.sv",
    "rtl/hcb_llr_in.sv",
    "rtl/hcb_desc_in.sv",
    "rtl/hcb_setup.sv",
    "rtl/hcb_deint.sv",
    "rtl/hcb_row.sv",
    "rtl/hcb_xbar.sv",
    "rtl/hcb_bank.sv",
    "rtl/hcb_seg_mgr.sv",
    "rtl/hcb_seg_port.sv",
    "rtl/hcb_csr.sv",
    "rtl/hcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
    "top": "hcb_tb",
    "files": [
      "model/hcb_model.sv",
      "tb/hcb_tb_pkg.sv",
      "tb/hcb_tb_runs.sv",
      "tb/hcb_tb_source.sv",
      "tb/hcb_tb_sink.sv",
      "tb/hcb_tb_store.sv",
      "tb/hcb_tb_axi.sv",
      "tb/hcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=params",
      "+test=large",
      "+test=errors",
      "+test=dec_stall",
      "+test=store_stall",
      "+test=store_order",
      "+test=axi",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=skips"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hcb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/hcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
