{
  "top": "sphene_sch",
  "files": [
    "rtl/sphene_sch_pkg.sv",
    "rtl/sphene_sch.sv",
    "rtl/sphene_sch_age_select.sv",
    "rtl/sphene_sch_apb.sv",
    "rtl/sphene_sch_apb_counters.sv",
    "rtl/sphene_sch_clock_gate.sv",
    "rtl/sphene_sch_clock_mux.sv",
    "rtl/sphene_sch_credits.sv",
    "rtl/sphene_sch_dep_matrix.sv",
    "rtl/sphene_sch_insert.sv",
    "rtl/sphene_sch_issue.sv",
    "rtl/sphene_sch_lane_input.sv",
    "rtl/sphene_sch_payload.sv",
    "rtl/sphene_sch_payload_ram.sv",
    "rtl/sphene_sch_release.sv",
    "rtl/sphene_sch_reset_sync.sv",
    "rtl/sphene_sch_sync.sv",
    "rtl/sphene_sch_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "sphene_sch_tb",
    "files": [
      "tb/models/AO22x2_ASAP7_75t_L.v",
      "tb/models/INVx1_ASAP7_75t_L.v",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeregfile_32x46.v",
      "tb/sphene_sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stores",
      "+test=pending",
      "+test=latency",
      "+test=parity",
      "+test=resets",
      "+test=apb",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sphene_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issues_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
