{
  "top": "kiviuq_lzwd",
  "files": [
    "build/eco/src/rtl/lzwd_async_fifo.sv",
    "build/eco/src/rtl/lzwd_clock_gate.sv",
    "build/eco/src/rtl/lzwd_decoder.sv",
    "build/eco/src/rtl/lzwd_dict_ram.sv",
    "build/eco/src/rtl/lzwd_engine.sv",
    "build/eco/src/rtl/lzwd_extractor.sv",
    "build/eco/src/rtl/lzwd_input_slice.sv",
    "build/eco/src/rtl/lzwd_output_core.sv",
    "build/eco/src/rtl/lzwd_output_slice.sv",
    "build/eco/src/rtl/lzwd_packer.sv",
    "build/eco/src/rtl/lzwd_reset_sync.sv",
    "build/eco/src/rtl/lzwd_sideband.sv",
    "build/eco/src/rtl/lzwd_stack.sv",
    "build/eco/src/rtl/lzwd_stack_ram.sv",
    "build/eco/src/rtl/lzwd_sync.sv",
    "build/eco/src/rtl/lzwd_unpacker.sv",
    "build/eco/src/rtl/lzwd_walker.sv",
    "build/eco/src/rtl/kiviuq_lzwd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/kiviuq_lzwd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=four +cases=build/eco/src/tests/cases/",
      "+test=lone +cases=build/eco/src/tests/cases/",
      "+test=idle +cases=build/eco/src/tests/cases/",
      "+test=repeat +cases=build/eco/src/tests/cases/",
      "+test=errors +cases=build/eco/src/tests/cases/",
      "+test=config +cases=build/eco/src/tests/cases/",
      "+test=backpressure +cases=build/eco/src/tests/cases/",
      "+test=longstring +cases=build/eco/src/tests/cases/",
      "+test=reset_core +cases=build/eco/src/tests/cases/",
      "+test=reset_fab +cases=build/eco/src/tests/cases/",
      "+test=reset_both +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lzw.py",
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
