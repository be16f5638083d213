{
  "top": "hdr_recon",
  "files": [
    "rtl/hdr_cg.sv",
    "rtl/hdr_rst_sync.sv",
    "rtl/hdr_sync.sv",
    "rtl/hdr_sram_256x128.sv",
    "rtl/hdr_sram_256x64.sv",
    "rtl/hdr_rf_128x64.sv",
    "rtl/hdr_walk.sv",
    "rtl/hdr_clkrst.sv",
    "rtl/hdr_revision.sv",
    "rtl/hdr_regs.sv",
    "rtl/hdr_fetch_ar.sv",
    "rtl/hdr_fetch_lwalk.sv",
    "rtl/hdr_fetch_ostage.sv",
    "rtl/hdr_fetch_r.sv",
    "rtl/hdr_fetch_strip.sv",
    "rtl/hdr_fetch_twalk.sv",
    "rtl/hdr_fetch_vbeat.sv",
    "rtl/hdr_fetch_vwalk.sv",
    "rtl/hdr_fetch_w.sv",
    "rtl/hdr_fetch.sv",
    "rtl/hdr_luma.sv",
    "rtl/hdr_me_cand.sv",
    "rtl/hdr_me_ctrl.sv",
    "rtl/hdr_me_queue.sv",
    "rtl/hdr_me_sad.sv",
    "rtl/hdr_me_select.sv",
    "rtl/hdr_me_support.sv",
    "rtl/hdr_me_vectors.sv",
    "rtl/hdr_me_window.sv",
    "rtl/hdr_me.sv",
    "rtl/hdr_comp_fill.sv",
    "rtl/hdr_comp_median.sv",
    "rtl/hdr_comp_request.sv",
    "rtl/hdr_comp.sv",
    "rtl/hdr_merge_blend.sv",
    "rtl/hdr_merge_input.sv",
    "rtl/hdr_merge_output.sv",
    "rtl/hdr_merge.sv",
    "rtl/hdr_recon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "hdr_recon_tb",
    "files": [
      "tb/hdr_fabric_driver.sv",
      "tb/hdr_noc_model.sv",
      "tb/hdr_noc_checker.sv",
      "tb/hdr_recon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 22,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=incoherent",
      "+test=registers",
      "+test=narrow",
      "+test=edges",
      "+test=oddrows",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=latency",
      "+test=phase",
      "+test=axierr"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hdr_recon.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
