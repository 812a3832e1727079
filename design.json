{
  "top": "ifu",
  "files": [
    "rtl/ifu_pkg.sv",
    "rtl/ifu_align.sv",
    "rtl/ifu_bpred.sv",
    "rtl/ifu_branch.sv",
    "rtl/ifu_byteq.sv",
    "rtl/ifu_clkgate.sv",
    "rtl/ifu_icache.sv",
    "rtl/ifu_itb.sv",
    "rtl/ifu_lendec.sv",
    "rtl/ifu_lenmodrm.sv",
    "rtl/ifu_lenone.sv",
    "rtl/ifu_lenop.sv",
    "rtl/ifu_lenpos.sv",
    "rtl/ifu_lentwo.sv",
    "rtl/ifu_lenwalk.sv",
    "rtl/ifu_nfa.sv",
    "rtl/ifu_ras.sv",
    "rtl/ifu_regs.sv",
    "rtl/ifu_rf_128x64.sv",
    "rtl/ifu_rf_64x64.sv",
    "rtl/ifu_rotate.sv",
    "rtl/ifu_rstsync.sv",
    "rtl/ifu_sram_data.sv",
    "rtl/ifu_sram_tag.sv",
    "rtl/ifu_sync.sv",
    "rtl/ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=branches",
      "+test=misses",
      "+test=faults",
      "+test=resets",
      "+test=registers",
      "+test=lengths",
      "+test=predictor",
      "+test=offsets",
      "+test=branches +seed=2",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/x86_length.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/ifu.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": 48000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "WinChip 4 Thumbs Nose at ILP",
      "PC Processors for Model Year 2000"
    ]
  }
}