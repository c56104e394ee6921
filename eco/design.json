{
  "top": "cdec",
  "files": [
    "build/eco/rtl/cdec_pkg.sv",
    "build/eco/rtl/cdec_sync.sv",
    "build/eco/rtl/cdec_reset_sync.sv",
    "build/eco/rtl/cdec_clock_gate.sv",
    "build/eco/rtl/cdec_stream_buffer.sv",
    "build/eco/rtl/cdec_sram_256x64.sv",
    "build/eco/rtl/cdec_sram_128x64.sv",
    "build/eco/rtl/cdec_sram_256x32.sv",
    "build/eco/rtl/cdec_sram_regfile_64x64.sv",
    "build/eco/rtl/cdec_cmd_queue.sv",
    "build/eco/rtl/cdec_registers.sv",
    "build/eco/rtl/cdec_ring_node.sv",
    "build/eco/rtl/cdec_bitstream.sv",
    "build/eco/rtl/cdec_symbol_decoder.sv",
    "build/eco/rtl/cdec_context.sv",
    "build/eco/rtl/cdec_base_range.sv",
    "build/eco/rtl/cdec_cdf_store.sv",
    "build/eco/rtl/cdec_cdf_manager.sv",
    "build/eco/rtl/cdec_sign_golomb.sv",
    "build/eco/rtl/cdec_level_map.sv",
    "build/eco/rtl/cdec_deferred_bits.sv",
    "build/eco/rtl/cdec_recon.sv",
    "build/eco/rtl/cdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_tb",
    "files": [
      "tb/cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=swap_alternate",
      "+test=large_levels",
      "+test=save_twice",
      "+test=errors",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=stress +seed=1",
      "+test=stress +seed=2 +ring_period_ns=9.93",
      "+test=corners",
      "+test=block_results"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdec_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
