{
  "top": "cgd_top",
  "files": [
    "build/eco/rtl/cgd_pkg.sv",
    "build/eco/rtl/cgd_apb.sv",
    "build/eco/rtl/cgd_apb_core.sv",
    "build/eco/rtl/cgd_cg.sv",
    "build/eco/rtl/cgd_chan_in.sv",
    "build/eco/rtl/cgd_chan_ram.sv",
    "build/eco/rtl/cgd_clock_gate.sv",
    "build/eco/rtl/cgd_diag.sv",
    "build/eco/rtl/cgd_div.sv",
    "build/eco/rtl/cgd_dl.sv",
    "build/eco/rtl/cgd_dot.sv",
    "build/eco/rtl/cgd_eq_out.sv",
    "build/eco/rtl/cgd_event.sv",
    "build/eco/rtl/cgd_fwd_array.sv",
    "build/eco/rtl/cgd_herm_array.sv",
    "build/eco/rtl/cgd_norm_acc.sv",
    "build/eco/rtl/cgd_reset_sync.sv",
    "build/eco/rtl/cgd_rx_in.sv",
    "build/eco/rtl/cgd_scale.sv",
    "build/eco/rtl/cgd_sched.sv",
    "build/eco/rtl/cgd_seq.sv",
    "build/eco/rtl/cgd_slice.sv",
    "build/eco/rtl/cgd_slice_ctrl.sv",
    "build/eco/rtl/cgd_state_ram.sv",
    "build/eco/rtl/cgd_sync.sv",
    "build/eco/rtl/cgd_top.sv",
    "build/eco/rtl/cgd_ul.sv",
    "build/eco/rtl/cgd_y_regs.sv",
    "build/eco/rtl/cgd_ybuf_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    }
  ],
  "bench": {
    "top": "cgd_tb",
    "files": [
      "build/eco/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/eco/tb/cgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chan_ahead",
      "+test=eq_stall",
      "+test=random_flow +seed=1",
      "+test=sigma",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=xfer_reset",
      "+test=strong",
      "+test=frame_sweep",
      "+test=frame_restart_mark",
      "+test=frame_two_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "cgd_slice",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/cgd_top.sdc"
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
