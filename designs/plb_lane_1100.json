{
  "top": "plb_lane",
  "files": [
    "rtl/plb_pkg.sv",
    "rtl/plb_clock_gate.sv",
    "rtl/plb_sram_256x64.sv",
    "rtl/plb_pair_tester.sv",
    "rtl/plb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plb_tb",
    "files": [
      "rtl/plb_sync.sv",
      "rtl/plb_reset_sync.sv",
      "rtl/plb_sram_256x128.sv",
      "rtl/plb_sram_64x256.sv",
      "rtl/plb_sram_256x32.sv",
      "rtl/plb_sram_128x64_1r1w.sv",
      "rtl/plb_sort_network.sv",
      "rtl/plb_loader.sv",
      "rtl/plb_sorter.sv",
      "rtl/plb_bus.sv",
      "rtl/plb_dispatcher.sv",
      "rtl/plb_compactor.sv",
      "rtl/plb_control.sv",
      "rtl/plb_regs.sv",
      "rtl/plb_top.sv",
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
      "+test=workload"
    ],
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/plb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plb_lane/grade_1100.tcl",
    "sdc": [
      "constraints/plb_lane_1100.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Knuth, The Art of Computer Programming, vol. 3, section 5.3.4"
    ]
  }
}
