{
  "top": "prx_top",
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
    "rtl/prx_channel.sv",
    "rtl/prx_sync.sv",
    "rtl/prx_reset_sync.sv",
    "rtl/prx_reset_pipe.sv",
    "rtl/prx_reg_port.sv",
    "rtl/prx_reg_bridge.sv",
    "rtl/prx_top_regs.sv",
    "rtl/prx_top_fifo.sv",
    "rtl/prx_event_link.sv",
    "rtl/prx_mbist_ctrl.sv",
    "rtl/prx_top_centre.sv",
    "rtl/prx_top_slice.sv",
    "rtl/prx_test_access.sv",
    "rtl/prx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6776,
      "target_ns": 0.6776
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prx_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "model/cells/AO22x1_ASAP7_75t_L.sv",
      "tb/prx_tb_pkg.sv",
      "model/prx_channel_model.sv",
      "model/prx_top_model.sv",
      "build/bench/prx_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stamps",
      "+test=fifo_full",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +first=core +verilator+rand+reset+2 +verilator+seed+12",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_channel_3.u_hist_odd:17:5:1",
      "+test=regs_collide",
      "+test=relock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prx_top_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "prx_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/prx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
