{
  "top": "fluting_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_coeffs_pkg.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram_256x64.sv",
    "rtl/dfe_sram_64x256.sv",
    "rtl/dfe_sram_128x64.sv",
    "rtl/dfe_dc_remove.sv",
    "rtl/dfe_nco.sv",
    "rtl/dfe_sincos.sv",
    "rtl/dfe_mixer.sv",
    "rtl/dfe_halfband.sv",
    "rtl/dfe_gain.sv",
    "rtl/dfe_output.sv",
    "rtl/dfe_context.sv",
    "rtl/dfe_datapath.sv",
    "rtl/dfe_buffer.sv",
    "rtl/dfe_control.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_reg_bridge.sv",
    "rtl/fluting_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1, "target_ns": 1},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fluting_dfe_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/fluting_dfe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_lengths +seed=1",
      "+test=reset_lengths +seed=2",
      "+test=saturation",
      "+test=commit",
      "+test=slots",
      "+test=switch_idle",
      "+test=resume",
      "+test=reset_acknowledge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
