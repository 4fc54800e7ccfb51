{
  "top": "tobago_ctn",
  "files": [
    "rtl/ctn_pkg.sv",
    "rtl/rsqrt_table_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_bypass.sv",
    "rtl/rsqrt.sv",
    "rtl/stat_banks.sv",
    "rtl/norm_lane.sv",
    "rtl/ctn_slice.sv",
    "rtl/ctn_input.sv",
    "rtl/ctn_fanout.sv",
    "rtl/ctn_pack.sv",
    "rtl/corner_turn.sv",
    "rtl/tile_reader.sv",
    "rtl/axil_slave.sv",
    "rtl/ctn_regs.sv",
    "rtl/tobago_ctn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tobago_ctn_tb",
    "files": [
      "tb/tobago_ctn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_vectors.hex",
      "tests/cases/stream_input.hex",
      "tests/cases/stream_tiles.hex",
      "tests/cases/stream_preload.hex",
      "tests/cases/stream_final.hex",
      "tests/cases/stream_config.txt"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=stall",
      "+test=stats",
      "+test=resets",
      "+test=framing",
      "+test=tracking",
      "+test=clip",
      "+test=vectors",
      "+test=stream",
      "+test=clears"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "ctn_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tobago_ctn.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
