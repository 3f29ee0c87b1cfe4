{
  "top": "d2d_adapter",
  "files": [
    "build/eco21/src/rtl/common/d2d_pkg.sv",
    "build/eco21/src/rtl/common/*.sv",
    "build/eco21/src/rtl/module/*.sv",
    "build/eco21/src/rtl/adapter/*.sv"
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
    "port": "rst_n",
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
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_tb",
    "files": [
      "build/eco21/src/tb/d2d_tb_pkg.sv",
      "build/eco21/src/tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crc_errors",
      "+test=rx_ready",
      "+test=lanes",
      "+test=deskew_arm,window",
      "+test=nak_exit,module_stop",
      "+test=skew,deskew_overflow",
      "+test=resets +start_reset=4",
      "+test=ack_init,partner_reset",
      "+test=nak_retrain,replay_return,retry_model",
      "+test=reg_reset,lane_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco21/src/tb/d2d_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "d2d_module"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2d_adapter/config.mk",
    "sdc": [
      "constraints/d2d_adapter_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
