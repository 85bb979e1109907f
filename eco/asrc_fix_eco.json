{
  "top": "asrc",
  "files": [
    "build/asrc/fix_eco/rtl/asrc_pkg.sv",
    "build/asrc/fix_eco/rtl/asrc_axi_slave.sv",
    "build/asrc/fix_eco/rtl/asrc_booth_multiplier.sv",
    "build/asrc/fix_eco/rtl/asrc_clock_gate.sv",
    "build/asrc/fix_eco/rtl/asrc_clocks.sv",
    "build/asrc/fix_eco/rtl/asrc_coef_store.sv",
    "build/asrc/fix_eco/rtl/asrc_config.sv",
    "build/asrc/fix_eco/rtl/asrc_config_register.sv",
    "build/asrc/fix_eco/rtl/asrc_controller.sv",
    "build/asrc/fix_eco/rtl/asrc_dither.sv",
    "build/asrc/fix_eco/rtl/asrc_divider.sv",
    "build/asrc/fix_eco/rtl/asrc_frame_timer.sv",
    "build/asrc/fix_eco/rtl/asrc_history_store.sv",
    "build/asrc/fix_eco/rtl/asrc_input_capture.sv",
    "build/asrc/fix_eco/rtl/asrc_input_fifo.sv",
    "build/asrc/fix_eco/rtl/asrc_interpolator.sv",
    "build/asrc/fix_eco/rtl/asrc_mac_array.sv",
    "build/asrc/fix_eco/rtl/asrc_mac_lane.sv",
    "build/asrc/fix_eco/rtl/asrc_output_stage.sv",
    "build/asrc/fix_eco/rtl/asrc_phase_loop.sv",
    "build/asrc/fix_eco/rtl/asrc_ratio_loop.sv",
    "build/asrc/fix_eco/rtl/asrc_read_position.sv",
    "build/asrc/fix_eco/rtl/asrc_register_file.sv",
    "build/asrc/fix_eco/rtl/asrc_reset_sync.sv",
    "build/asrc/fix_eco/rtl/asrc_sequencer.sv",
    "build/asrc/fix_eco/rtl/asrc_sequential_multiplier.sv",
    "build/asrc/fix_eco/rtl/asrc_sram.sv",
    "build/asrc/fix_eco/rtl/asrc_stream_control.sv",
    "build/asrc/fix_eco/rtl/asrc_sync.sv",
    "build/asrc/fix_eco/rtl/asrc_time_isolation.sv",
    "build/asrc/fix_eco/rtl/asrc_write_queue.sv",
    "build/asrc/fix_eco/rtl/asrc.sv"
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
