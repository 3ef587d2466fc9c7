{
  "top": "plb_tile",
  "files": [
    "build/eco/src/rtl/plb_pkg.sv",
    "build/eco/src/rtl/plb_part.sv",
    "build/eco/src/rtl/plb_cand_queue.sv",
    "build/eco/src/rtl/plb_filter.sv",
    "build/eco/src/rtl/plb_filter_lane.sv",
    "build/eco/src/rtl/plb_pair_list.sv",
    "build/eco/src/rtl/plb_sram_256x64.sv",
    "build/eco/src/rtl/plb_sram_256x32.sv",
    "build/eco/src/rtl/plb_expander.sv",
    "build/eco/src/rtl/plb_clock_gate.sv",
    "build/eco/src/rtl/plb_tile.sv",
    "build/eco/src/rtl/plb_ingress.sv",
    "build/eco/src/rtl/plb_prefilter.sv",
    "build/eco/src/rtl/plb_dispatch.sv",
    "build/eco/src/rtl/plb_merger.sv",
    "build/eco/src/rtl/plb_apb_regs.sv",
    "build/eco/src/rtl/plb_cfg_cdc.sv",
    "build/eco/src/rtl/plb_stat_cdc.sv",
    "build/eco/src/rtl/plb_core_ctrl.sv",
    "build/eco/src/rtl/plb_reset_sync.sv",
    "build/eco/src/rtl/plb_sync.sv"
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
      "build/eco/src/tb/plb_tb_pkg.sv",
      "build/eco/src/tb/plb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": {
      "test=workload": "+test=workload +cases=build/eco/src/tests/cases",
      "test=dense": "+test=dense +cases=build/eco/src/tests/cases",
      "test=swap": "+test=swap +cases=build/eco/src/tests/cases",
      "test=mixed": "+test=mixed +cases=build/eco/src/tests/cases",
      "test=lastdrop": "+test=lastdrop +cases=build/eco/src/tests/cases",
      "test=errors": "+test=errors +cases=build/eco/src/tests/cases",
      "test=disable": "+test=disable +cases=build/eco/src/tests/cases",
      "test=reset_core": "+test=reset_core +cases=build/eco/src/tests/cases",
      "test=reset_apb": "+test=reset_apb +cases=build/eco/src/tests/cases",
      "test=reset_both": "+test=reset_both +cases=build/eco/src/tests/cases",
      "test=boundary": "+test=boundary +cases=build/eco/src/tests/cases",
      "test=dense,seed=2": "+test=dense +seed=2 +cases=build/eco/src/tests/cases"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/plb_model.py",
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
