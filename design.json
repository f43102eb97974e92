{
  "top": "peafowl_smbd",
  "files": [
    "rtl/smbd_pkg.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/req_ingress.sv",
    "rtl/desc_unit.sv",
    "rtl/req_table.sv",
    "rtl/credit_unit.sv",
    "rtl/read_slots.sv",
    "rtl/push_output.sv",
    "rtl/push_segments.sv",
    "rtl/push_staging.sv",
    "rtl/push_order.sv",
    "rtl/push_path.sv",
    "rtl/wr_sched.sv",
    "rtl/cpl_unit.sv",
    "rtl/ahb_regs.sv",
    "rtl/peafowl_smbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tb_peafowl_smbd",
    "files": [
      "model/smbd_model_pkg.sv",
      "tb/tb_peafowl_smbd.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=grant_latency",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=errors",
      "+test=credits",
      "+test=outstanding",
      "+test=reset_reads",
      "+test=messages",
      "+test=segments"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smbd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "push_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "[MS-SMBD] SMB2 Remote Direct Memory Access (RDMA) Transport Protocol"
    ]
  }
}
