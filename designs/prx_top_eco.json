{
  "top": "prx_top",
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
    "build/eco/src/rtl/prx_channel.sv",
    "build/eco/src/rtl/prx_sync.sv",
    "build/eco/src/rtl/prx_reset_sync.sv",
    "build/eco/src/rtl/prx_reset_pipe.sv",
    "build/eco/src/rtl/prx_reg_port.sv",
    "build/eco/src/rtl/prx_reg_bridge.sv",
    "build/eco/src/rtl/prx_top_regs.sv",
    "build/eco/src/rtl/prx_top_fifo.sv",
    "build/eco/src/rtl/prx_event_link.sv",
    "build/eco/src/rtl/prx_mbist_ctrl.sv",
    "build/eco/src/rtl/prx_top_centre.sv",
    "build/eco/src/rtl/prx_top_slice.sv",
    "build/eco/src/rtl/prx_test_access.sv",
    "build/eco/src/rtl/prx_top.sv"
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
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/models/fakeram7_256x32.sv",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco/src/model/cells/AO22x1_ASAP7_75t_L.sv",
      "build/eco/src/tb/prx_tb_pkg.sv",
      "build/eco/src/model/prx_channel_model.sv",
      "build/eco/src/model/prx_top_model.sv",
      "build/eco/src/tb/prx_top_tb.sv"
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
  "model": "build/eco/src/model/prx_top_model.sv",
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
