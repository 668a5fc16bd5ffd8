{
  "top": "sfq_slice",
  "files": [
    "rtl/sfq_sync.sv",
    "rtl/sfq_rst_sync.sv",
    "rtl/sfq_icg.sv",
    "rtl/sfq_sram_sp.sv",
    "rtl/sfq_sram_tp.sv",
    "rtl/sfq_tag.sv",
    "rtl/sfq_qstate.sv",
    "rtl/sfq_blist.sv",
    "rtl/sfq_bitmap.sv",
    "rtl/sfq_dequeue.sv",
    "rtl/sfq_engine.sv",
    "rtl/sfq_dispatch.sv",
    "rtl/sfq_ahb.sv",
    "rtl/sfq_cfg_sync.sv",
    "rtl/sfq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sfq_slice",
    "files": [
      "tb/sfq_ref_model.sv",
      "tb/sfq_port_checks.sv",
      "tb/tb_sfq_slice.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=even_bank",
      "+test=ahb_bus",
      "+test=errors",
      "+test=review",
      "+test=cases_share",
      "+test=models",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=crossing +seed=1",
      "+test=crossing +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=late_and_random +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sfq_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sfq_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
