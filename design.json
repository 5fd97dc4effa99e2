{
  "top": "fgm_packer",
  "files": [
    "rtl/fgm_sync.sv",
    "rtl/fgm_reset_sync.sv",
    "rtl/fgm_clock_gate.sv",
    "rtl/fgm_sram_map.sv",
    "rtl/fgm_sram_bank.sv",
    "rtl/fgm_apb.sv",
    "rtl/fgm_regs.sv",
    "rtl/fgm_map.sv",
    "rtl/fgm_ingress.sv",
    "rtl/fgm_bank.sv",
    "rtl/fgm_justify_ctl.sv",
    "rtl/fgm_benes.sv",
    "rtl/fgm_output.sv",
    "rtl/fgm_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fgm_tb",
    "files": [
      "tb/fgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +load_pclk_ns=1.27",
      "+test=justify +pclk_ns=1.27",
      "+test=switch +pclk_ns=1.27 +seed=3",
      "+test=alarms +pclk_ns=1.27",
      "+test=window +pclk_ns=1.27",
      "+test=registers",
      "+test=line_hold +pclk_ns=1.27",
      "+test=reset_core +load_pclk_ns=1.27",
      "+test=reset_apb +load_pclk_ns=1.27",
      "+test=reset_start +load_pclk_ns=1.27 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=switch +seed=8 +load_pclk_ns=1.27",
      "+test=steady +pclk_ns=1.27"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fgm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
