{
  "top": "hdr_recon",
  "files": [
    "build/r13/rtl/hdr_cg.sv",
    "build/r13/rtl/hdr_rst_sync.sv",
    "build/r13/rtl/hdr_sram_256x128.sv",
    "build/r13/rtl/hdr_sram_256x64.sv",
    "build/r13/rtl/hdr_rf_128x64.sv",
    "build/r13/rtl/hdr_walk.sv",
    "build/r13/rtl/hdr_clkrst.sv",
    "build/r13/rtl/hdr_regs.sv",
    "build/r13/rtl/hdr_fetch_ar.sv",
    "build/r13/rtl/hdr_fetch_lwalk.sv",
    "build/r13/rtl/hdr_fetch_ostage.sv",
    "build/r13/rtl/hdr_fetch_r.sv",
    "build/r13/rtl/hdr_fetch_strip.sv",
    "build/r13/rtl/hdr_fetch_twalk.sv",
    "build/r13/rtl/hdr_fetch_vbeat.sv",
    "build/r13/rtl/hdr_fetch_vwalk.sv",
    "build/r13/rtl/hdr_fetch_w.sv",
    "build/r13/rtl/hdr_fetch.sv",
    "build/r13/rtl/hdr_luma.sv",
    "build/r13/rtl/hdr_me_cand.sv",
    "build/r13/rtl/hdr_me_ctrl.sv",
    "build/r13/rtl/hdr_me_queue.sv",
    "build/r13/rtl/hdr_me_sad.sv",
    "build/r13/rtl/hdr_me_select.sv",
    "build/r13/rtl/hdr_me_support.sv",
    "build/r13/rtl/hdr_me_vectors.sv",
    "build/r13/rtl/hdr_me_window.sv",
    "build/r13/rtl/hdr_me.sv",
    "build/r13/rtl/hdr_comp_fill.sv",
    "build/r13/rtl/hdr_comp_median.sv",
    "build/r13/rtl/hdr_comp_request.sv",
    "build/r13/rtl/hdr_comp.sv",
    "build/r13/rtl/hdr_merge_blend.sv",
    "build/r13/rtl/hdr_merge_input.sv",
    "build/r13/rtl/hdr_merge_output.sv",
    "build/r13/rtl/hdr_merge.sv",
    "build/r13/rtl/hdr_recon.sv"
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
      "build/r13/tb/hdr_fabric_driver.sv",
      "build/r13/tb/hdr_noc_model.sv",
      "build/r13/tb/hdr_noc_checker.sv",
      "build/r13/tb/hdr_recon_tb.sv"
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
