{
  "top": "lra_tile",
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
    "rtl/lra_tile.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lra_tile_tb",
    "files": ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/lra_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=directed", "+test=zero", "+test=saturate", "+test=backpressure", "+test=reset",
                 "+test=ties", "+test=extreme"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lra_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lra_tile/config.mk", "sdc": ["constraints/lra_tile_func.sdc"]},
  "goal": {"figure": "bench_tile_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["On the Implementation of Adaptive Equalizers for Wireless ATM with an Extended QR-Decomposition-Based RLS-Algorithm"]}
}
