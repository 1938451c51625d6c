{
  "top": "wcb",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb.sv",
    "rtl/wcb_bank_pipeline.sv",
    "rtl/wcb_byte_valid_store.sv",
    "rtl/wcb_clock_divider.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_clock_mux.sv",
    "rtl/wcb_clock_reset.sv",
    "rtl/wcb_control_registers.sv",
    "rtl/wcb_counters.sv",
    "rtl/wcb_data_buffer.sv",
    "rtl/wcb_egress.sv",
    "rtl/wcb_fill_buffer.sv",
    "rtl/wcb_ingress.sv",
    "rtl/wcb_line_table.sv",
    "rtl/wcb_order_tracker.sv",
    "rtl/wcb_ownership_engine.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_snoop_responder.sv",
    "rtl/wcb_sram.sv",
    "rtl/wcb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "tb/wcb_bench_pkg.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=half_lines",
      "+test=latency",
      "+test=snoops",
      "+test=hazards",
      "+test=credits",
      "+test=registers",
      "+test=resets",
      "+test=random",
      "+test=random +seed=2 +round_trip=40",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcb_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/wcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "full_line_cycles_at_16_sets",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}