{
  "top": "cgd_slice",
  "files": [
    "build/eco/rtl/cgd_pkg.sv",
    "build/eco/rtl/cgd_slice.sv",
    "build/eco/rtl/cgd_slice_ctrl.sv",
    "build/eco/rtl/cgd_chan_ram.sv",
    "build/eco/rtl/cgd_fwd_array.sv",
    "build/eco/rtl/cgd_y_regs.sv",
    "build/eco/rtl/cgd_herm_array.sv",
    "build/eco/rtl/cgd_norm_acc.sv",
    "build/eco/rtl/cgd_clock_gate.sv"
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
      "build/eco/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/eco/tb/cgd_slice_tb.sv"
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
