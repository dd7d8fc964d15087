{
  "top": "kiviuq_lzwd",
  "files": [
    "rtl/lzwd_async_fifo.sv",
    "rtl/lzwd_clock_gate.sv",
    "rtl/lzwd_decoder.sv",
    "rtl/lzwd_dict_ram.sv",
    "rtl/lzwd_engine.sv",
    "rtl/lzwd_extractor.sv",
    "rtl/lzwd_input_slice.sv",
    "rtl/lzwd_output_core.sv",
    "rtl/lzwd_output_slice.sv",
    "rtl/lzwd_packer.sv",
    "rtl/lzwd_reset_sync.sv",
    "rtl/lzwd_sideband.sv",
    "rtl/lzwd_stack.sv",
    "rtl/lzwd_stack_ram.sv",
    "rtl/lzwd_sync.sv",
    "rtl/lzwd_unpacker.sv",
    "rtl/lzwd_walker.sv",
    "rtl/kiviuq_lzwd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kiviuq_lzwd_tb",
    "files": [
      "tb/kiviuq_lzwd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=four",
      "+test=lone",
      "+test=idle",
      "+test=repeat",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=longstring",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzw.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kiviuq_lzwd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
