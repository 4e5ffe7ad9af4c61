{
  "top": "attn_top",
  "files": [
    "rtl/lib/attn_clock_gate.sv",
    "rtl/lib/attn_sync.sv",
    "rtl/lib/attn_sram_256x128.sv",
    "rtl/tile/attn_skew_triangle.sv",
    "rtl/tile/attn_pe.sv",
    "rtl/tile/attn_weight_unit.sv",
    "rtl/tile/attn_tile.sv",
    "rtl/top/attn_reset.sv",
    "rtl/top/attn_clock_region.sv",
    "rtl/top/attn_ahb_regs.sv",
    "rtl/top/attn_job_ctrl.sv",
    "rtl/top/attn_stream_in.sv",
    "rtl/top/attn_feeder.sv",
    "rtl/top/attn_beat_dist.sv",
    "rtl/top/attn_drain.sv",
    "rtl/top/attn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attn_top_tb",
    "files": [
      "tb/attn_tb_pkg.sv",
      "tb/attn_tb_cases.sv",
      "tb/attn_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ahb_regs",
      "+test=status",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pauses",
      "+test=core_reset",
      "+test=start_race",
      "+test=framing",
      "+test=backpressure",
      "+test=ahb_reset",
      "+test=early_last"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_top/config.mk",
    "sdc": [
      "constraints/attn_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_key",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "UniFlow: A Spatial Transformer Accelerator with Unified GEMM and Non-GEMM Dataflow Architecture, section 3.3"
    ]
  }
}
