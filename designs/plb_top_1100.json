{
  "top": "plb_top",
  "files": [
    "rtl/plb_pkg.sv",
    "rtl/plb_sync.sv",
    "rtl/plb_reset_sync.sv",
    "rtl/plb_clock_gate.sv",
    "rtl/plb_sram_256x64.sv",
    "rtl/plb_sram_256x128.sv",
    "rtl/plb_sram_64x256.sv",
    "rtl/plb_sram_256x32.sv",
    "rtl/plb_sram_128x64_1r1w.sv",
    "rtl/plb_pair_tester.sv",
    "rtl/plb_lane.sv",
    "rtl/plb_sort_network.sv",
    "rtl/plb_loader.sv",
    "rtl/plb_sorter.sv",
    "rtl/plb_bus.sv",
    "rtl/plb_saturating_counter.sv",
    "rtl/plb_rank_queue.sv",
    "rtl/plb_bounds_writer.sv",
    "rtl/plb_visit_generator.sv",
    "rtl/plb_box_test.sv",
    "rtl/plb_lane_issue.sv",
    "rtl/plb_dispatcher.sv",
    "rtl/plb_compactor.sv",
    "rtl/plb_control.sv",
    "rtl/plb_regs.sv",
    "rtl/plb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "plb_tb",
    "files": [
      "tb/plb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=random",
      "+test=exclusions",
      "+test=periodic",
      "+test=starve",
      "+test=long",
      "+test=errors",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/plb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "plb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plb_top/grade_1100.tcl",
    "sdc": [
      "constraints/plb_top_1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Knuth, The Art of Computer Programming, vol. 3, section 5.3.4"
    ]
  }
}
