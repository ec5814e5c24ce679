{
  "top": "myrtle_vfi",
  "files": [
    "rtl/vfi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_pf.sv",
    "rtl/sram_wb.sv",
    "rtl/me_input.sv",
    "rtl/projector.sv",
    "rtl/pf_rmw.sv",
    "rtl/pf_window.sv",
    "rtl/vote_window.sv",
    "rtl/vote_array.sv",
    "rtl/wb_port.sv",
    "rtl/output_stage.sv",
    "rtl/apb_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/myrtle_vfi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.417,
      "target_ns": 8.417
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "myrtle_vfi_tb",
    "files": [
      "tb/vfi_tb_pkg.sv",
      "tb/vfi_stream_source.sv",
      "tb/vfi_apb_master.sv",
      "tb/vfi_tap_master.sv",
      "tb/myrtle_vfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fields",
      "+test=motion",
      "+test=edges",
      "+test=errors",
      "+test=resets",
      "+test=mbist",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=apb",
      "+test=test_mode",
      "+test=saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_cycles",
    "claimed": 501600
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
