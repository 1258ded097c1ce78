{
  "top": "cgd_slice",
  "files": [
    "rtl/cgd_pkg.sv",
    "rtl/cgd_slice.sv",
    "rtl/cgd_slice_ctrl.sv",
    "rtl/cgd_chan_ram.sv",
    "rtl/cgd_fwd_array.sv",
    "rtl/cgd_y_regs.sv",
    "rtl/cgd_herm_array.sv",
    "rtl/cgd_norm_acc.sv",
    "rtl/cgd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgd_slice_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cgd_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=wrap",
      "+test=gaps +seed=1",
      "+test=tight",
      "+test=random +seed=2",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/cgd_slice.sdc"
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
