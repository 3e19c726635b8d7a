{
  "top": "zel",
  "files": [
    "rtl/zel_pkg.sv",
    "rtl/zel_masks_pkg.sv",
    "rtl/zel_solver_pkg.sv",
    "rtl/zel.sv",
    "rtl/zel_bist.sv",
    "rtl/zel_clock_gate.sv",
    "rtl/zel_contour.sv",
    "rtl/zel_cordic_rotation.sv",
    "rtl/zel_cordic_vectoring.sv",
    "rtl/zel_correct.sv",
    "rtl/zel_correction.sv",
    "rtl/zel_delay.sv",
    "rtl/zel_divider.sv",
    "rtl/zel_edge_solver.sv",
    "rtl/zel_fifo_phase.sv",
    "rtl/zel_fifo_read.sv",
    "rtl/zel_fifo_write.sv",
    "rtl/zel_front.sv",
    "rtl/zel_gradient.sv",
    "rtl/zel_grid.sv",
    "rtl/zel_input.sv",
    "rtl/zel_lane.sv",
    "rtl/zel_line_store.sv",
    "rtl/zel_link_window.sv",
    "rtl/zel_moment_lane.sv",
    "rtl/zel_pass_through.sv",
    "rtl/zel_record_bank.sv",
    "rtl/zel_record_fifo.sv",
    "rtl/zel_record_queue.sv",
    "rtl/zel_record_writer.sv",
    "rtl/zel_reset_sync.sv",
    "rtl/zel_round_shift.sv",
    "rtl/zel_sram_1p1024.sv",
    "rtl/zel_sram_1p256.sv",
    "rtl/zel_sram_2p512.sv",
    "rtl/zel_sync.sv",
    "rtl/zel_tag_delay.sv",
    "rtl/zel_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_fab",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zel_tb",
    "files": [
      "tb/zel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=resets +period_ns=8.0",
      "+test=stall +period_ns=8.0",
      "+test=borders +period_ns=8.0",
      "+test=links +period_ns=8.0",
      "+test=framing +period_ns=8.0",
      "+test=bist +period_ns=8.0",
      "+test=tall +period_ns=8.0",
      "+test=resets +seed=2 +fab_phase_ns=4.9 +period_ns=8.0",
      "+test=link_bist +period_ns=8.0",
      "+test=reset_minimum +power_up=minimum +period_ns=8.0",
      "+test=removed_count +period_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zel/stream.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zel_func.sdc"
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
