{
  "top": "wrangell",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/rf_64x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_cell.sv",
    "rtl/part/wrangell_part_pkg.sv",
    "rtl/part/admission.sv",
    "rtl/part/cipher_req.sv",
    "rtl/part/cipher_rsp.sv",
    "rtl/part/egress.sv",
    "rtl/part/ingress.sv",
    "rtl/part/ingress_side.sv",
    "rtl/part/part_cfg.sv",
    "rtl/part/pend_alloc.sv",
    "rtl/part/pend_buffer.sv",
    "rtl/part/reasm_alloc.sv",
    "rtl/part/reasm_buffer.sv",
    "rtl/part/tag_table.sv",
    "rtl/part/wrangell_part.sv",
    "rtl/top/ilkn_pkg.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/flow_ctrl.sv",
    "rtl/top/reset_ctrl.sv",
    "rtl/top/rx_capture.sv",
    "rtl/top/rx_deframer.sv",
    "rtl/top/rx_spine.sv",
    "rtl/top/tx_framer.sv",
    "rtl/top/tx_merge.sv",
    "rtl/top/ilkn_phy.sv",
    "rtl/top/wrangell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "phy_refclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_aclk",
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
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrangell_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/cipher_model.sv",
      "tb/wrangell_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=xoff",
      "+test=faults",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=interleave",
      "+test=short",
      "+test=admission",
      "+test=replay",
      "+test=starve",
      "+test=handle_race",
      "+test=one_partition"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wrangell_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "ilkn_phy",
    "wrangell_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wrangell.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
