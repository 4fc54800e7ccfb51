{
  "top": "ctn_slice",
  "files": [
    "rtl/ctn_pkg.sv",
    "rtl/rsqrt_table_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/rsqrt.sv",
    "rtl/stat_banks.sv",
    "rtl/norm_lane.sv",
    "rtl/ctn_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tobago_ctn_tb",
    "files": [
      "rtl/sram_256x256.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_bypass.sv",
      "rtl/ctn_input.sv",
      "rtl/ctn_fanout.sv",
      "rtl/ctn_pack.sv",
      "rtl/corner_turn.sv",
      "rtl/tile_reader.sv",
      "rtl/axil_slave.sv",
      "rtl/ctn_regs.sv",
      "rtl/tobago_ctn.sv",
      "tb/models/fakeram7_256x256.v",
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
    "instance": "dut.u_slice0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ctn_slice.sdc"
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
