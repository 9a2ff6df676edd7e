{
  "top": "gci_chip",
  "files": [
    "build/eco_src/rtl/gci_clock_gate.sv",
    "build/eco_src/rtl/gci_clock_mux.sv",
    "build/eco_src/rtl/gci_sync.sv",
    "build/eco_src/rtl/gci_reset_sync.sv",
    "build/eco_src/rtl/gci_link_clock.sv",
    "build/eco_src/rtl/gci_bank_ram.sv",
    "build/eco_src/rtl/gci_result_ram.sv",
    "build/eco_src/rtl/gci_link_rx.sv",
    "build/eco_src/rtl/gci_sample_buffer.sv",
    "build/eco_src/rtl/gci_sequencer.sv",
    "build/eco_src/rtl/gci_xbar.sv",
    "build/eco_src/rtl/gci_sine_table.sv",
    "build/eco_src/rtl/gci_lane.sv",
    "build/eco_src/rtl/gci_sign_tree.sv",
    "build/eco_src/rtl/gci_result_buffer.sv",
    "build/eco_src/rtl/gci_out_port.sv",
    "build/eco_src/rtl/gci_cfg_ring.sv",
    "build/eco_src/rtl/gci_tap.sv",
    "build/eco_src/rtl/gci_mbist.sv",
    "build/eco_src/rtl/gci_core.sv",
    "build/eco_src/rtl/gci_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tap_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gci_tb",
    "files": [
      "build/eco_src/tb/gci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=wrap",
      "+test=link_errors",
      "+test=off_on",
      "+test=abort",
      "+test=backpressure",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=ring",
      "+test=phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gci_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gci_settings.tcl",
    "sdc": [
      "constraints/gci_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
