{
  "top": "luverne_dof",
  "files": [
    "rtl/dof_clock_gate.sv",
    "rtl/dof_reset.sv",
    "rtl/dof_input_slice.sv",
    "rtl/dof_decode.sv",
    "rtl/dof_coc.sv",
    "rtl/dof_hwindow.sv",
    "rtl/dof_compressor.sv",
    "rtl/dof_csa_tree.sv",
    "rtl/dof_tap_weight.sv",
    "rtl/dof_weight_sum.sv",
    "rtl/dof_channel_sum.sv",
    "rtl/dof_reciprocal_table.sv",
    "rtl/dof_reciprocal.sv",
    "rtl/dof_normalize.sv",
    "rtl/dof_pass.sv",
    "rtl/dof_sram.sv",
    "rtl/dof_linebuf.sv",
    "rtl/dof_output_slice.sv",
    "rtl/luverne_dof.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "luverne_dof_tb",
    "files": ["tb/luverne_dof_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=gaps",
      "+test=config",
      "+test=errors",
      "+test=reset",
      "+test=edges",
      "+test=sharp",
      "+test=gating"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dof_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/luverne_dof_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
