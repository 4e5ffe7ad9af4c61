{
  "top": "attn_tile",
  "files": [
    "rtl/lib/attn_clock_gate.sv",
    "rtl/tile/attn_skew_triangle.sv",
    "rtl/tile/attn_pe.sv",
    "rtl/tile/attn_weight_unit.sv",
    "rtl/tile/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "attn_tile_tb",
    "files": ["tb/attn_tb_pkg.sv", "tb/attn_tb_cases.sv", "tb/attn_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=keys",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=latency_early",
      "+test=latency_late",
      "+test=reset",
      "+test=drain_twice",
      "+test=first_key"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/attn_tile/config.mk", "sdc": ["constraints/attn_tile.func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["UniFlow: A Spatial Transformer Accelerator with Unified GEMM and Non-GEMM Dataflow Architecture, section 3.3"]}
}
