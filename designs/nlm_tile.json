{
  "top": "nlm_tile",
  "files": [
    "rtl/tile/nlm_tile_input.sv",
    "rtl/tile/nlm_tile_config.sv",
    "rtl/tile/nlm_tile_compress.sv",
    "rtl/tile/nlm_tile_distance.sv",
    "rtl/tile/nlm_tile_weight.sv",
    "rtl/tile/nlm_tile_products.sv",
    "rtl/tile/nlm_tile_accumulate.sv",
    "rtl/tile/nlm_tile_normalize.sv",
    "rtl/tile/nlm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nlm_tile_tb",
    "files": [
      "model/nlm_model_pkg.sv",
      "tb/tile/nlm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=structured +seed=3",
      "+test=weights +seed=4",
      "+test=hold +seed=5",
      "+test=config +seed=6",
      "+test=reset +seed=7",
      "+test=latency +seed=8",
      "+test=workload +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlm_tile/config.mk",
    "sdc": [
      "constraints/nlm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
