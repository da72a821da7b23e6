{
  "top": "sce_slice",
  "files": [
    "rtl/sce_sram_2p.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_ingress.sv",
    "rtl/sce_stream_fifo.sv",
    "rtl/sce_decompressor.sv",
    "rtl/sce_stream.sv",
    "rtl/sce_xbar.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_align_fifo.sv",
    "rtl/sce_compare.sv",
    "rtl/sce_fail_packer.sv",
    "rtl/sce_slice_cfg.sv",
    "rtl/sce_slice_ctl.sv",
    "rtl/sce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sce_top_tb",
    "files": [
      "rtl/sce_sync.sv",
      "rtl/sce_reset_ctrl.sv",
      "rtl/sce_lane_port.sv",
      "rtl/sce_merge_node.sv",
      "rtl/sce_run_ctrl.sv",
      "rtl/sce_apb_slave.sv",
      "rtl/sce_cfg_responder.sv",
      "rtl/sce_cfg_bus.sv",
      "rtl/sce_top.sv",
      "tb/sce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=literal",
      "+test=halt",
      "+test=starve",
      "+test=signature",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=restart",
      "+test=registers",
      "+test=crossbar",
      "+test=maps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_slice/config.mk",
    "sdc": [
      "constraints/sce_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An in-depth analysis of the SCANSTA101: a hardware engine for JTAG boundary-scan test"
    ]
  }
}
