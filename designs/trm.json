{
  "top": "rhodonite_trm",
  "files": [
    "rtl/rhodonite_trm.sv",
    "rtl/trm_allocator.sv",
    "rtl/trm_bank.sv",
    "rtl/trm_bank_intake.sv",
    "rtl/trm_bank_storage.sv",
    "rtl/trm_clock_gate.sv",
    "rtl/trm_config.sv",
    "rtl/trm_control.sv",
    "rtl/trm_credits.sv",
    "rtl/trm_error_counter.sv",
    "rtl/trm_fence.sv",
    "rtl/trm_launch_check.sv",
    "rtl/trm_port_front.sv",
    "rtl/trm_read_dispatch.sv",
    "rtl/trm_record_flags.sv",
    "rtl/trm_record_table.sv",
    "rtl/trm_ref_counts.sv",
    "rtl/trm_release.sv",
    "rtl/trm_request_station.sv",
    "rtl/trm_reset_sync.sv",
    "rtl/trm_reset_tree.sv",
    "rtl/trm_response_merge.sv",
    "rtl/trm_return_merge.sv",
    "rtl/trm_return_station.sv",
    "rtl/trm_slot_arbiter.sv",
    "rtl/trm_sram_256x128.sv",
    "rtl/trm_sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trm_tb",
    "files": [
      "tb/trm_model.sv",
      "tb/trm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=r1,fairness,clear_lockout,cancel_lockout,tag_lockout,late_repeat",
      "+test=r2,turns,handover,hold_order",
      "+test=r3,load,slow_port",
      "+test=r5",
      "+test=reset,reset_edge",
      "+test=errors",
      "+test=ring",
      "+test=hazards",
      "+test=records",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trm_model.sv",
  "macros": [
    "trm_bank",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/trm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
