{
  "top": "arjuno_spe",
  "files": [
    "rtl/spe_pkg.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_sync.sv",
    "rtl/spe_clock_div.sv",
    "rtl/spe_sram_256x128.sv",
    "rtl/spe_sram_64x256.sv",
    "rtl/spe_input.sv",
    "rtl/spe_stats.sv",
    "rtl/spe_solver.sv",
    "rtl/spe_former.sv",
    "rtl/spe_interp.sv",
    "rtl/spe_array.sv",
    "rtl/spe_output.sv",
    "rtl/spe_axi_regs.sv",
    "rtl/spe_frame_ctrl.sv",
    "rtl/arjuno_spe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "arjuno_spe_tb",
    "files": ["tb/arjuno_spe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/spe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/arjuno_spe_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
