{
  "top": "essexite_iq",
  "files": [
    "rtl/iq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/iq_credit.sv",
    "rtl/iq_dispatch_queue.sv",
    "rtl/iq_prefix_count.sv",
    "rtl/iq_free_select.sv",
    "rtl/iq_link.sv",
    "rtl/iq_relink.sv",
    "rtl/iq_dispatch.sv",
    "rtl/iq_age_matrix.sv",
    "rtl/iq_picker.sv",
    "rtl/iq_entries.sv",
    "rtl/iq_flush.sv",
    "rtl/iq_issue.sv",
    "rtl/iq_payload.sv",
    "rtl/iq_regport_counter.sv",
    "rtl/iq_regport_core.sv",
    "rtl/sync_2ff.sv",
    "rtl/iq_regport.sv",
    "rtl/iq_scoreboard.sv",
    "rtl/iq_lane_select.sv",
    "rtl/iq_pending.sv",
    "rtl/iq_tag_cam.sv",
    "rtl/ptr_ram.sv",
    "rtl/iq_wakeup.sv",
    "rtl/essexite_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "essexite_iq_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=flush +seed=2",
      "+test=cam_full",
      "+test=skid",
      "+test=rows",
      "+test=pending_bank",
      "+test=dead_load",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=modes +seed=3",
      "+test=regport"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/essexite_iq_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "rtl/macros/fakeregfile_32x46.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Instructions-Wake-Up Mechanisms: Power and Timing Evaluation"
    ]
  }
}
