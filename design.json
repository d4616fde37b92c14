{
  "top": "vpc_slice",
  "files": [
    "rtl/vpc_sync.sv",
    "rtl/vpc_reset_sync.sv",
    "rtl/vpc_clock_mux.sv",
    "rtl/vpc_clock_gate.sv",
    "rtl/vpc_sram_256x64.sv",
    "rtl/vpc_sram_256x48.sv",
    "rtl/vpc_pass.sv",
    "rtl/vpc_apb.sv",
    "rtl/vpc_mbist.sv",
    "rtl/vpc_regs.sv",
    "rtl/vpc_seq.sv",
    "rtl/vpc_sym_buf.sv",
    "rtl/vpc_anchor.sv",
    "rtl/vpc_interp.sv",
    "rtl/vpc_cmac.sv",
    "rtl/vpc_out.sv",
    "rtl/vpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "vpc_slice_tb",
    "files": [
      "tb/vpc_ref_pkg.sv",
      "tb/vpc_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=golden",
      "+test=regs",
      "+test=swap",
      "+test=runstop",
      "+test=bist",
      "+test=resets",
      "+test=framing",
      "+test=passthrough",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
