{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu.sv",
    "rtl/tsu_ahb.sv",
    "rtl/tsu_alloc.sv",
    "rtl/tsu_alloc_half.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_csr.sv",
    "rtl/tsu_dispatch.sv",
    "rtl/tsu_intake.sv",
    "rtl/tsu_map.sv",
    "rtl/tsu_map_bank.sv",
    "rtl/tsu_optable.sv",
    "rtl/tsu_release.sv",
    "rtl/tsu_rename.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_sram_256x32.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_vst.sv",
    "rtl/tsu_vst_bank.sv",
    "rtl/tsu_wake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/stream.hex",
      "tests/cases/latency.hex",
      "tests/cases/chains.hex",
      "tests/cases/readwrite.hex",
      "tests/cases/capacity.hex",
      "tests/cases/errors.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/reset_fabric.hex",
      "tests/cases/ahb.hex",
      "tests/cases/review.hex",
      "tests/cases/banks.hex"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency",
      "+test=chains",
      "+test=readwrite",
      "+test=capacity",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb",
      "+test=review",
      "+test=banks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tsu_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mtasks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}