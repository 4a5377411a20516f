{
  "top": "export_unit",
  "files": [
    "rtl/export_pkg.sv",
    "rtl/export_slice.sv",
    "rtl/export_unit.sv",
    "rtl/mbist_collar.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_desc_buffer.sv",
    "rtl/slice_drain_output.sv",
    "rtl/slice_first_one.sv",
    "rtl/slice_park_pick.sv",
    "rtl/slice_quad_alloc.sv",
    "rtl/slice_stream_queue.sv",
    "rtl/slice_tile_order.sv",
    "rtl/slice_wave_state.sv",
    "rtl/sram_256x32_wrap.sv",
    "rtl/sram_256x64_wrap.sv",
    "rtl/sram_64x256_wrap.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bit_async.sv",
    "rtl/unit_apb_bridge.sv",
    "rtl/unit_control.sv",
    "rtl/unit_crossbar.sv",
    "rtl/unit_events.sv",
    "rtl/unit_ingress.sv",
    "rtl/unit_launch_tracker.sv",
    "rtl/unit_mbist_ctrl.sv",
    "rtl/unit_regfile.sv",
    "rtl/unit_tap.sv",
    "rtl/unit_wave_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "export_unit_tb",
    "files": [
      "tb/export_model.sv",
      "tb/export_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=order",
      "+test=backpressure",
      "+test=hotspot,launch_rate5",
      "+test=lifetime",
      "+test=errors",
      "+test=reset_core,reset_status",
      "+test=reset_side,reset_apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/export_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "export_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/export_unit_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
