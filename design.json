{
  "top": "egr",
  "files": [
    "rtl/egr_pkg.sv",
    "rtl/egr.sv",
    "rtl/egr_ahb.sv",
    "rtl/egr_clock_gate.sv",
    "rtl/egr_copy_alloc.sv",
    "rtl/egr_credit.sv",
    "rtl/egr_dsc_in.sv",
    "rtl/egr_free_list.sv",
    "rtl/egr_group_table.sv",
    "rtl/egr_port_out.sv",
    "rtl/egr_port_ring.sv",
    "rtl/egr_refcount.sv",
    "rtl/egr_regs.sv",
    "rtl/egr_reorder.sv",
    "rtl/egr_rf_128x64.sv",
    "rtl/egr_sched.sv",
    "rtl/egr_sp_256x32.sv",
    "rtl/egr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "egr_tb",
    "files": [
      "model/egr_ref_model.sv",
      "tb/egr_tb_ahb.sv",
      "tb/egr_tb_mac.sv",
      "tb/egr_tb_pbuf.sv",
      "tb/egr_tb_qm.sv",
      "tb/egr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=refcount_forward",
      "+test=empty_mask",
      "+test=group_access",
      "+test=limits",
      "+test=errors",
      "+test=random +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egr_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/egr_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
