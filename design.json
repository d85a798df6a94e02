{
  "top": "nlm_top",
  "files": [
    "rtl/lib/nlm_clock_gate.sv",
    "rtl/lib/nlm_line_buffer.sv",
    "rtl/lib/nlm_reset_sync.sv",
    "rtl/lib/nlm_sync2.sv",
    "rtl/tile/nlm_tile_input.sv",
    "rtl/tile/nlm_tile_config.sv",
    "rtl/tile/nlm_tile_compress.sv",
    "rtl/tile/nlm_tile_distance.sv",
    "rtl/tile/nlm_tile_weight.sv",
    "rtl/tile/nlm_tile_products.sv",
    "rtl/tile/nlm_tile_accumulate.sv",
    "rtl/tile/nlm_tile_normalize.sv",
    "rtl/tile/nlm_tile.sv",
    "rtl/top/nlm_stream_slave.sv",
    "rtl/top/nlm_row_writer.sv",
    "rtl/top/nlm_disparity_input.sv",
    "rtl/top/nlm_start_gate.sv",
    "rtl/top/nlm_row_ring.sv",
    "rtl/top/nlm_row_control.sv",
    "rtl/top/nlm_buffer_select.sv",
    "rtl/top/nlm_feeder_loader.sv",
    "rtl/top/nlm_feeder_strip.sv",
    "rtl/top/nlm_feeder.sv",
    "rtl/top/nlm_collector.sv",
    "rtl/top/nlm_reg_port.sv",
    "rtl/top/nlm_registers.sv",
    "rtl/top/nlm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlm_top_tb",
    "files": [
      "model/nlm_model_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/top/nlm_top_bench_pkg.sv",
      "tb/top/nlm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=frames +seed=1",
      "+test=frames +seed=2 +stripe=20",
      "+test=frames +seed=3",
      "+test=stalls +seed=4",
      "+test=stalls +seed=5 +stripe=60",
      "+test=malformed +seed=6 +stripe=16",
      "+test=malformed +seed=7 +stripe=28",
      "+test=resets +seed=8",
      "+test=registers +seed=9",
      "+test=edges +seed=10",
      "+test=realign +seed=11 +stripe=16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlm_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "nlm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlm_top/config.mk",
    "sdc": [
      "constraints/nlm_top.sdc"
    ]
  },
  "goal": {
    "figure": "mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
