{
  "top": "lanai_dbf",
  "files": [
    "rtl/lanai_pkg.sv",
    "rtl/lanai_sync.sv",
    "rtl/lanai_clock_gate.sv",
    "rtl/lanai_ram_line.sv",
    "rtl/lanai_ram_tile.sv",
    "rtl/lanai_reset_sync.sv",
    "rtl/lanai_regs.sv",
    "rtl/lanai_luma_filter.sv",
    "rtl/lanai_chroma_filter.sv",
    "rtl/lanai_transpose.sv",
    "rtl/lanai_copy.sv",
    "rtl/lanai_sse.sv",
    "rtl/lanai_output.sv",
    "rtl/lanai_input.sv",
    "rtl/lanai_edge_param.sv",
    "rtl/lanai_window.sv",
    "rtl/lanai_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lanai_dbf_tb",
    "files": [
      "tb/lanai_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +case=pic_2x2 +seed=2",
      "+test=pictures +far_source +signature=fb3c14f1",
      "+test=wide",
      "+test=limits",
      "+test=config",
      "+test=resets +bus=direct +verilator+rand+reset+2 +verilator+seed+125",
      "+test=reset_timing +verilator+rand+reset+2",
      "+test=ahb",
      "+test=overwrite +skew +stall +stall_streams=6 +seed=2",
      "+test=stalls +case=pic_3x3 +seed=3 +stall_streams=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lanai_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lanai_dbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
