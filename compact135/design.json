{
  "top": "tdi_corrector",
  "files": [
    "build/compact/src/rtl/tdi_pkg.sv",
    "build/compact/src/rtl/sync_bit.sv",
    "build/compact/src/rtl/reset_sync.sv",
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/sram_sp.sv",
    "build/compact/src/rtl/frame_writer.sv",
    "build/compact/src/rtl/sequencer.sv",
    "build/compact/src/rtl/row_fetch.sv",
    "build/compact/src/rtl/y_blend.sv",
    "build/compact/src/rtl/x_interp.sv",
    "build/compact/src/rtl/pixel_round.sv",
    "build/compact/src/rtl/line_accum.sv",
    "build/compact/src/rtl/tdi_datapath.sv",
    "build/compact/src/rtl/kernel_table.sv",
    "build/compact/src/rtl/ahb_regs.sv",
    "build/compact/src/rtl/bist_port.sv",
    "build/compact/src/rtl/tdi_corrector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tdi_corrector_tb",
    "files": [
      "build/compact/src/tb/models/sg13g2_slgcp_1.v",
      "build/compact/src/tb/tdi_corrector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=kernel_edges +seed=2",
      "+test=framing_errors +seed=3",
      "+test=encoder_enable +seed=4",
      "+test=ahb_regs +seed=5",
      "+test=bist +seed=6",
      "+test=table_race +seed=7",
      "+test=reset_table +seed=8",
      "+test=reset_control +seed=9",
      "+test=reset_table +seed=10",
      "+test=replay_basic",
      "+test=replay_framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/compact/src/model/tdi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade135/func.sdc"
    ]
  },
  "goal": {
    "figure": "line_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Functional Decompositions for Hardware Verification (K. McMillan)"
    ]
  }
}
