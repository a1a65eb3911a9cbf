{
  "top": "misima_sync",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/vector_regfile.sv",
    "rtl/scalar_regfile.sv",
    "rtl/vector_alu.sv",
    "rtl/complex_mul.sv",
    "rtl/scalar_unit.sv",
    "rtl/operand_net.sv",
    "rtl/decode.sv",
    "rtl/fetch.sv",
    "rtl/scratchpad.sv",
    "rtl/stream_in.sv",
    "rtl/report_out.sv",
    "rtl/misima_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "misima_sync_tb",
    "files": [
      "tb/misima_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate80",
      "+test=random",
      "+test=directed",
      "+test=stall",
      "+test=restart",
      "+test=report",
      "+test=reset",
      "+test=stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/misima.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
