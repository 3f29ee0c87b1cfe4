{
  "top": "d2d_module",
  "files": [
    "rtl/common/d2d_pkg.sv",
    "rtl/common/*.sv",
    "rtl/module/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "d2d_tb",
    "files": [
      "rtl/adapter/*.sv",
      "tb/d2d_tb_pkg.sv",
      "tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_module0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crc_errors",
      "+test=rx_ready",
      "+test=lanes",
      "+test=window",
      "+test=module_stop",
      "+test=skew,deskew_overflow",
      "+test=resets +start_reset=4",
      "+test=partner_reset",
      "+test=retry_model",
      "+test=lane_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/d2d_tb_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2d_module/config.mk",
    "sdc": [
      "constraints/d2d_module_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
