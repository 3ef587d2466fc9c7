{
  "top": "plb_tile",
  "files": [
    "rtl/plb_pkg.sv",
    "rtl/plb_part.sv",
    "rtl/plb_cand_queue.sv",
    "rtl/plb_filter.sv",
    "rtl/plb_filter_lane.sv",
    "rtl/plb_pair_list.sv",
    "rtl/plb_sram_256x64.sv",
    "rtl/plb_sram_256x32.sv",
    "rtl/plb_expander.sv",
    "rtl/plb_clock_gate.sv",
    "rtl/plb_tile.sv",
    "rtl/plb_ingress.sv",
    "rtl/plb_prefilter.sv",
    "rtl/plb_dispatch.sv",
    "rtl/plb_merger.sv",
    "rtl/plb_apb_regs.sv",
    "rtl/plb_cfg_cdc.sv",
    "rtl/plb_stat_cdc.sv",
    "rtl/plb_core_ctrl.sv",
    "rtl/plb_part_copy.sv",
    "rtl/plb_reset_sync.sv",
    "rtl/plb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plb_tile_tb",
    "files": [
      "tb/plb_tb_pkg.sv",
      "tb/plb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=swap",
      "+test=mixed",
      "+test=lastdrop",
      "+test=errors",
      "+test=disable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=boundary",
      "+test=dense +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/plb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "plb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/plb_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
