{
  "top": "prx_channel",
  "files": [
    "build/eco/src/rtl/prx_clock_gate.sv",
    "build/eco/src/rtl/prx_sram_256x64.sv",
    "build/eco/src/rtl/prx_sram_256x32.sv",
    "build/eco/src/rtl/prx_mem_collar.sv",
    "build/eco/src/rtl/prx_sample_port.sv",
    "build/eco/src/rtl/prx_interp_window.sv",
    "build/eco/src/rtl/prx_interpolator.sv",
    "build/eco/src/rtl/prx_booth_pp.sv",
    "build/eco/src/rtl/prx_csa_tree.sv",
    "build/eco/src/rtl/prx_ffe_lane.sv",
    "build/eco/src/rtl/prx_ffe.sv",
    "build/eco/src/rtl/prx_lms.sv",
    "build/eco/src/rtl/prx_dfe_slicer.sv",
    "build/eco/src/rtl/prx_dfe_prefix.sv",
    "build/eco/src/rtl/prx_mm_detector.sv",
    "build/eco/src/rtl/prx_loop_filter.sv",
    "build/eco/src/rtl/prx_adc_command.sv",
    "build/eco/src/rtl/prx_dsp.sv",
    "build/eco/src/rtl/prx_prbs_checker.sv",
    "build/eco/src/rtl/prx_rs_counter.sv",
    "build/eco/src/rtl/prx_event.sv",
    "build/eco/src/rtl/prx_history.sv",
    "build/eco/src/rtl/prx_error_log.sv",
    "build/eco/src/rtl/prx_cfg_regs.sv",
    "build/eco/src/rtl/prx_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6776,
      "target_ns": 0.6776
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prx_channel_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/models/fakeram7_256x32.sv",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/prx_tb_pkg.sv",
      "build/eco/src/model/prx_channel_model.sv",
      "build/eco/src/tb/prx_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lock13",
      "+test=lossy_adapt",
      "+test=errors",
      "+test=ssc_down",
      "+test=ppm_up",
      "+test=reset_mid",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_hist_odd:77:13:1",
      "+test=residue_wrap",
      "+test=double_event",
      "+test=constant_input"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/prx_channel_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel/config.mk",
    "sdc": [
      "constraints/prx_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
