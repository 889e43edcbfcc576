{
  "top": "anemone_lra",
  "files": [
    "rtl/lra_clock_gate.v",
    "rtl/lra_mul2.v",
    "rtl/lra_recip.v",
    "rtl/lra_isqrt.v",
    "rtl/lra_tile_normalize.v",
    "rtl/lra_tile_round.v",
    "rtl/lra_tile_cmul.v",
    "rtl/lra_tile_subtract.v",
    "rtl/lra_tile_bank.v",
    "rtl/lra_tile_regfile.v",
    "rtl/lra_tile_load.v",
    "rtl/lra_tile_unload.v",
    "rtl/lra_tile_size_reduce.v",
    "rtl/lra_boundary_cell.v",
    "rtl/lra_rotation_cell.v",
    "rtl/lra_givens_array.v",
    "rtl/lra_tile_phase.v",
    "rtl/lra_tile.v",
    "rtl/lra_sync.v",
    "rtl/lra_reset_sync.v",
    "rtl/lra_sram_256x256.v",
    "rtl/lra_sram_256x128.v",
    "rtl/lra_sqrd_cmul.v",
    "rtl/lra_sqrd_step.v",
    "rtl/lra_sqrd.v",
    "rtl/lra_mat_in.v",
    "rtl/lra_qr_buffer.v",
    "rtl/lra_dispatch.v",
    "rtl/lra_collect.v",
    "rtl/lra_result_buffer.v",
    "rtl/lra_res_out.v",
    "rtl/lra_cfg_core.v",
    "rtl/lra_status_core.v",
    "rtl/lra_ahb_regs.v",
    "rtl/anemone_lra.v"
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
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "anemone_lra_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/anemone_lra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=short_block",
      "+test=stall",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=directed",
      "+test=late_clk",
      "+test=saturate",
      "+test=deltas"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lra_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "lra_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anemone_lra/config.mk",
    "sdc": [
      "constraints/anemone_lra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrix_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "On the Implementation of Adaptive Equalizers for Wireless ATM with an Extended QR-Decomposition-Based RLS-Algorithm"
    ]
  }
}