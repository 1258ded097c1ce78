{
  "top": "cgd_top",
  "files": [
    "rtl/cgd_pkg.sv",
    "rtl/cgd_apb.sv",
    "rtl/cgd_apb_core.sv",
    "rtl/cgd_cg.sv",
    "rtl/cgd_chan_in.sv",
    "rtl/cgd_chan_ram.sv",
    "rtl/cgd_clock_gate.sv",
    "rtl/cgd_diag.sv",
    "rtl/cgd_div.sv",
    "rtl/cgd_dl.sv",
    "rtl/cgd_dot.sv",
    "rtl/cgd_eq_out.sv",
    "rtl/cgd_event.sv",
    "rtl/cgd_fwd_array.sv",
    "rtl/cgd_herm_array.sv",
    "rtl/cgd_norm_acc.sv",
    "rtl/cgd_reset_sync.sv",
    "rtl/cgd_rx_in.sv",
    "rtl/cgd_scale.sv",
    "rtl/cgd_sched.sv",
    "rtl/cgd_seq.sv",
    "rtl/cgd_slice.sv",
    "rtl/cgd_slice_ctrl.sv",
    "rtl/cgd_state_ram.sv",
    "rtl/cgd_sync.sv",
    "rtl/cgd_top.sv",
    "rtl/cgd_ul.sv",
    "rtl/cgd_y_regs.sv",
    "rtl/cgd_ybuf_ram.sv"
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
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cgd_tb.sv"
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
