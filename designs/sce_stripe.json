{
  "top": "sce_stripe",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_closure.sv",
    "rtl/sce_histogram.sv",
    "rtl/sce_labeller.sv",
    "rtl/sce_median_scan.sv",
    "rtl/sce_pixel_front.sv",
    "rtl/sce_record_port.sv",
    "rtl/sce_region_path.sv",
    "rtl/sce_run_accum.sv",
    "rtl/sce_seam_keys.sv",
    "rtl/sce_sram_1p256x64.sv",
    "rtl/sce_sram_2p512x16.sv",
    "rtl/sce_sram_2p512x32.sv",
    "rtl/sce_stripe.sv",
    "rtl/sce_threshold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sce_top_tb",
    "files": [
      "rtl/sce_apb_regs.sv",
      "rtl/sce_apb_sync.sv",
      "rtl/sce_centroid.sv",
      "rtl/sce_closure_queue.sv",
      "rtl/sce_control.sv",
      "rtl/sce_edge_exchange.sv",
      "rtl/sce_median_table.sv",
      "rtl/sce_record_dispatch.sv",
      "rtl/sce_record_heap.sv",
      "rtl/sce_record_path.sv",
      "rtl/sce_resets.sv",
      "rtl/sce_seam_merge.sv",
      "rtl/sce_sram_1p512x64.sv",
      "rtl/sce_star_list.sv",
      "rtl/sce_sync_bit.sv",
      "rtl/sce_top.sv",
      "tb/sce_tb_scene.sv",
      "tb/sce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_stripe0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=first_star",
      "+test=many_stars",
      "+test=seams",
      "+test=saturate",
      "+test=sky +verilator+rand+reset+2 +verilator+seed+5",
      "+test=blanking",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb",
      "+test=key_slots",
      "+test=errors",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sce_stripe/settings.tcl",
    "sdc": [
      "constraints/sce_stripe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
