{
  "top": "tiler",
  "files": [
    "rtl/tiler_sync.sv",
    "rtl/tiler_reset_sync.sv",
    "rtl/tiler_clock_mux.sv",
    "rtl/tiler_clock_gate.sv",
    "rtl/tiler_count.sv",
    "rtl/tiler_sram_rf128x64.sv",
    "rtl/tiler_sram_rf32x46.sv",
    "rtl/tiler_sram_ram2048x39.sv",
    "rtl/tiler_sram_ram256x64.sv",
    "rtl/tiler_bist.sv",
    "rtl/tiler_testctl.sv",
    "rtl/tiler_config.sv",
    "rtl/tiler_vertex_multiplier.sv",
    "rtl/tiler_vertex.sv",
    "rtl/tiler_vcache.sv",
    "rtl/tiler_setup_adder.sv",
    "rtl/tiler_setup_cross.sv",
    "rtl/tiler_setup.sv",
    "rtl/tiler_primblock.sv",
    "rtl/tiler_walker.sv",
    "rtl/tiler_lane.sv",
    "rtl/tiler_listbank.sv",
    "rtl/tiler_tailtable.sv",
    "rtl/tiler_axi.sv",
    "rtl/tiler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "test_clk",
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
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiler_tb",
    "files": [
      "tb/tiler_tb_pkg.sv",
      "tb/tiler_tb_frontend.sv",
      "tb/tiler_tb_l2.sv",
      "tb/tiler_tb.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeregfile_32x46.sv",
      "rtl/macros/fakeram7_2048x39.sv",
      "rtl/macros/fakeram_256x64.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=large +case=large",
      "+test=config +case=config",
      "+test=clip +case=clip",
      "+test=hazards +case=hazards",
      "+test=overflow +case=overflow",
      "+test=passes +case=passes",
      "+test=backpressure +case=backpressure",
      "+test=reset_clk +case=reset",
      "+test=reset_test +case=bist +upset_fakeregfile_32x46=gen_bank[0] +upset_fakeram_256x64=u_primblock +leak_fakeregfile_128x64=gen_bank[1]",
      "+test=bist +case=bist +late_select=10110 +late_pass=01101"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tiler_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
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