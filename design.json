{
  "top": "bayberry_bwp",
  "files": [
    "rtl/bwp_pkg.sv",
    "rtl/bwp_sync.sv",
    "rtl/bwp_rst_sync.sv",
    "rtl/bwp_rst_cross.sv",
    "rtl/bwp_clk_gate.sv",
    "rtl/bwp_clk_mux.sv",
    "rtl/bwp_occ.sv",
    "rtl/bwp_rf_64x64.sv",
    "rtl/bwp_rf_128x64.sv",
    "rtl/bwp_ram_256x34.sv",
    "rtl/bwp_async_fifo.sv",
    "rtl/bwp_snoop_fifo.sv",
    "rtl/bwp_cfg_port.sv",
    "rtl/bwp_regs.sv",
    "rtl/bwp_ingress.sv",
    "rtl/bwp_hdr_queues.sv",
    "rtl/bwp_quota.sv",
    "rtl/bwp_credit.sv",
    "rtl/bwp_sched.sv",
    "rtl/bwp_snoop_match.sv",
    "rtl/bwp_egress.sv",
    "rtl/bwp_tracker.sv",
    "rtl/bwp_resp.sv",
    "rtl/bayberry_bwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "model/bwp_model_pkg.sv",
      "tb/bwp_fabric_model.sv",
      "tb/bwp_link_model.sv",
      "tb/bwp_cfg_driver.sv",
      "tb/bwp_monitor.sv",
      "tb/bwp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=snoop_latency",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_cfg",
      "+test=isolation",
      "+test=limits",
      "+test=posted",
      "+test=snoop_order",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bwp_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_gbps",
    "claimed": 57.6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
