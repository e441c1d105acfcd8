{
  "top": "svc_slice",
  "files": [
    "rtl/svc_pkg.sv",
    "rtl/svc_booth_rows.sv",
    "rtl/svc_carry_save.sv",
    "rtl/svc_multiply.sv",
    "rtl/svc_blend_pack.sv",
    "rtl/svc_cache_fill.sv",
    "rtl/svc_cache_lines.sv",
    "rtl/svc_cache_queue.sv",
    "rtl/svc_ram_256x64.sv",
    "rtl/svc_ram_32x46.sv",
    "rtl/svc_cache.sv",
    "rtl/svc_filter.sv",
    "rtl/svc_seam_select.sv",
    "rtl/svc_projector.sv",
    "rtl/svc_ray_gen.sv",
    "rtl/svc_arctangent.sv",
    "rtl/svc_normalize.sv",
    "rtl/svc_product_sum.sv",
    "rtl/svc_reciprocal.sv",
    "rtl/svc_step_reciprocal.sv",
    "rtl/svc_azimuth.sv",
    "rtl/svc_delay.sv",
    "rtl/svc_ram_256x32.sv",
    "rtl/svc_secant_loop.sv",
    "rtl/svc_clock_gate.sv",
    "rtl/svc_ram_64x28.sv",
    "rtl/svc_slice_config.sv",
    "rtl/svc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svc_top_tb",
    "files": [
      "rtl/svc_channel_stage.sv",
      "rtl/svc_command_parser.sv",
      "rtl/svc_credit_merge.sv",
      "rtl/svc_regfile_128x64.sv",
      "rtl/svc_register_slice.sv",
      "rtl/svc_fill_engine.sv",
      "rtl/svc_grid_copy.sv",
      "rtl/svc_range_filter.sv",
      "rtl/svc_sync.sv",
      "rtl/svc_async_fifo.sv",
      "rtl/svc_range_ingress.sv",
      "rtl/svc_reset_control.sv",
      "rtl/svc_clock_mux.sv",
      "rtl/svc_test_control.sv",
      "rtl/svc_write_engine.sv",
      "rtl/svc_port_gate.sv",
      "rtl/svc_top.sv",
      "tb/macros/*.v",
      "tb/svc_tb_*.sv",
      "tb/svc_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=seam",
      "+test=misses",
      "+test=reset_core",
      "+test=reset_range",
      "+test=reset_short",
      "+test=malformed",
      "+test=axi_errors",
      "+test=range",
      "+test=params",
      "+test=rebase",
      "+test=horizon"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/view.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/svc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
