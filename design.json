{
  "top": "asrc",
  "files": [
    "rtl/asrc_pkg.sv",
    "rtl/asrc_axi_slave.sv",
    "rtl/asrc_booth_multiplier.sv",
    "rtl/asrc_clock_gate.sv",
    "rtl/asrc_clocks.sv",
    "rtl/asrc_coef_store.sv",
    "rtl/asrc_config.sv",
    "rtl/asrc_config_register.sv",
    "rtl/asrc_controller.sv",
    "rtl/asrc_dither.sv",
    "rtl/asrc_divider.sv",
    "rtl/asrc_frame_timer.sv",
    "rtl/asrc_history_store.sv",
    "rtl/asrc_input_capture.sv",
    "rtl/asrc_input_fifo.sv",
    "rtl/asrc_interpolator.sv",
    "rtl/asrc_mac_array.sv",
    "rtl/asrc_mac_lane.sv",
    "rtl/asrc_output_stage.sv",
    "rtl/asrc_phase_loop.sv",
    "rtl/asrc_ratio_loop.sv",
    "rtl/asrc_read_position.sv",
    "rtl/asrc_register_file.sv",
    "rtl/asrc_reset_sync.sv",
    "rtl/asrc_sequencer.sv",
    "rtl/asrc_sequential_multiplier.sv",
    "rtl/asrc_sram.sv",
    "rtl/asrc_stream_control.sv",
    "rtl/asrc_sync.sv",
    "rtl/asrc_time_isolation.sv",
    "rtl/asrc_write_queue.sv",
    "rtl/asrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ain",
      "period_ns": 40.69,
      "target_ns": 40.69
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ain_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asrc_tb",
    "files": [
      "model/asrc_model_pkg.sv",
      "tb/asrc_tb_if.sv",
      "tb/asrc_tb_pkg.sv",
      "tb/asrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/asrc_coefficients.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +limit_ns=3000000",
      "+test=idle +limit_ns=1500000",
      "+test=rate_up +limit_ns=3000000",
      "+test=rate_down +limit_ns=3000000",
      "+test=reset_core +limit_ns=2500000",
      "+test=reset_ain +limit_ns=2500000",
      "+test=reset_cfg +limit_ns=2500000",
      "+test=restart +limit_ns=4000000",
      "+test=phase31 +limit_ns=2500000",
      "+test=registers +limit_ns=500000",
      "+test=backpressure +limit_ns=2000000",
      "+test=reference +limit_ns=2000000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asrc_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/asrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": 143
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
