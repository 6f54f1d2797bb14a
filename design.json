{
  "top": "hrc",
  "files": [
    "rtl/hrc_clock_gate.sv",
    "rtl/hrc_sync.sv",
    "rtl/hrc_reset_sync.sv",
    "rtl/hrc_sram.sv",
    "rtl/hrc_input.sv",
    "rtl/hrc_vector_cordic.sv",
    "rtl/hrc_fe_lowpass.sv",
    "rtl/hrc_phase_accumulator.sv",
    "rtl/hrc_rotation_cordic.sv",
    "rtl/hrc_front_end.sv",
    "rtl/hrc_complex_multiply.sv",
    "rtl/hrc_lane.sv",
    "rtl/hrc_control.sv",
    "rtl/hrc_subtractor.sv",
    "rtl/hrc_output.sv",
    "rtl/hrc_apb_pclk_half.sv",
    "rtl/hrc_apb_core_half.sv",
    "rtl/hrc_apb_bridge.sv",
    "rtl/hrc_registers.sv",
    "rtl/hrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.221,
      "target_ns": 6.221
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "hrc_tb",
    "files": [
      "tb/hrc_ref_pkg.sv",
      "tb/hrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hrc_vectors_ctrl.hex",
      "tests/cases/hrc_vectors_in.hex",
      "tests/cases/hrc_vectors_out.hex",
      "tests/cases/hrc_saturate_ctrl.hex",
      "tests/cases/hrc_saturate_in.hex",
      "tests/cases/hrc_saturate_out.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=saturate,satflags",
      "+test=stall",
      "+test=core_reset",
      "+test=apb_reset,apb_release",
      "+test=reset_edges",
      "+test=registers,drops",
      "+test=repeat",
      "+test=phase,capture",
      "+test=settings,adapt_reset",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
