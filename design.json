{
  "top": "jialing_hdr",
  "files": [
    "rtl/jialing_hdr_pkg.sv",
    "rtl/jialing_hdr.sv",
    "rtl/jialing_hdr_axi_slave.sv",
    "rtl/jialing_hdr_bilinear.sv",
    "rtl/jialing_hdr_clock_gate.sv",
    "rtl/jialing_hdr_control.sv",
    "rtl/jialing_hdr_direction.sv",
    "rtl/jialing_hdr_direction_lane.sv",
    "rtl/jialing_hdr_front.sv",
    "rtl/jialing_hdr_gain.sv",
    "rtl/jialing_hdr_hysteresis.sv",
    "rtl/jialing_hdr_input.sv",
    "rtl/jialing_hdr_interpolator.sv",
    "rtl/jialing_hdr_lb_ram.sv",
    "rtl/jialing_hdr_lb_station.sv",
    "rtl/jialing_hdr_line_buffer.sv",
    "rtl/jialing_hdr_merge.sv",
    "rtl/jialing_hdr_merge_lane.sv",
    "rtl/jialing_hdr_meta_pipe.sv",
    "rtl/jialing_hdr_output.sv",
    "rtl/jialing_hdr_register_lane.sv",
    "rtl/jialing_hdr_registers.sv",
    "rtl/jialing_hdr_reset_sync.sv",
    "rtl/jialing_hdr_shadow.sv",
    "rtl/jialing_hdr_table_access.sv",
    "rtl/jialing_hdr_table_port.sv",
    "rtl/jialing_hdr_table_ram.sv",
    "rtl/jialing_hdr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jialing_hdr_tb",
    "files": [
      "tb/jialing_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zigzag",
      "+test=edges",
      "+test=ratios",
      "+test=directions",
      "+test=blanking",
      "+test=errors",
      "+test=update",
      "+test=table_window",
      "+test=core_reset",
      "+test=control_reset",
      "+test=interface"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jialing_hdr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jialing_hdr_periods.sdc",
      "constraints/jialing_hdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Comparametric HDR Imaging for Digital Eye Glass, Wearable Cameras, and Sousveillance"
    ]
  }
}
