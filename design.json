{
  "top": "fre",
  "files": [
    "rtl/fre_clock_gate.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_sram.sv",
    "rtl/fre_bank_queue.sv",
    "rtl/fre_bank.sv",
    "rtl/fre_input_stage.sv",
    "rtl/fre_admission.sv",
    "rtl/fre_tile_tracker.sv",
    "rtl/fre_compactor.sv",
    "rtl/fre_counters.sv",
    "rtl/fre_config_sync.sv",
    "rtl/fre_csr.sv",
    "rtl/fre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fre_tb",
    "files": [
      "tb/fre_model_pkg.sv",
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=rounds",
      "+test=stalls",
      "+test=fullflush",
      "+test=tiles",
      "+test=range",
      "+test=order",
      "+test=csr",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=short_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fre_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
