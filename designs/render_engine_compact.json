{
  "top": "render_engine_compact",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft_butterfly_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_pipeline.sv",
    "build/eco_compact/rtl/ahb_registers.sv",
    "rtl/transpose_4x4.sv",
    "rtl/tile_buffer.sv",
    "rtl/corner_turn.sv",
    "rtl/kernel_multiplier.sv",
    "rtl/lane.sv",
    "rtl/mask_spectrum.sv",
    "rtl/detect_accumulate.sv",
    "rtl/output_stage.sv",
    "rtl/kernel_access.sv",
    "rtl/sequencer.sv",
    "eco/metal_revision.sv",
    "build/eco_compact/rtl/render_engine.sv",
    "eco/render_engine_compact.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_render_engine",
    "files": [
      "eco/sim/TIEHIx1_ASAP7_75t_L.v",
      "eco/sim/TIELOx1_ASAP7_75t_L.v",
      "build/eco_compact/tb/tb_render_engine.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sustained +seed=1",
      "+test=random_ready +seed=2",
      "+test=hold_phases +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=registers +seed=6",
      "+test=enable_stop +seed=7",
      "+test=render +case=annular +seed=8",
      "+test=render +case=shift_saturation +seed=9",
      "+test=reset_phases +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/render_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/render_engine_compact/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
