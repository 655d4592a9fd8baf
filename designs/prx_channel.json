{
  "top": "prx_channel",
  "files": [
    "rtl/prx_clock_gate.sv",
    "rtl/prx_sram_256x64.sv",
    "rtl/prx_sram_256x32.sv",
    "rtl/prx_mem_collar.sv",
    "rtl/prx_sample_port.sv",
    "rtl/prx_interp_window.sv",
    "rtl/prx_interpolator.sv",
    "rtl/prx_booth_pp.sv",
    "rtl/prx_csa_tree.sv",
    "rtl/prx_ffe_lane.sv",
    "rtl/prx_ffe.sv",
    "rtl/prx_lms.sv",
    "rtl/prx_dfe_slicer.sv",
    "rtl/prx_dfe_prefix.sv",
    "rtl/prx_mm_detector.sv",
    "rtl/prx_loop_filter.sv",
    "rtl/prx_adc_command.sv",
    "rtl/prx_dsp.sv",
    "rtl/prx_prbs_checker.sv",
    "rtl/prx_rs_counter.sv",
    "rtl/prx_event.sv",
    "rtl/prx_history.sv",
    "rtl/prx_error_log.sv",
    "rtl/prx_cfg_regs.sv",
    "rtl/prx_channel.sv"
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
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/prx_tb_pkg.sv",
      "model/prx_channel_model.sv",
      "tb/prx_channel_tb.sv"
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
  "model": "model/prx_channel_model.sv",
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
