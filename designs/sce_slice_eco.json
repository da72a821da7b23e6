{
  "top": "sce_slice",
  "files": [
    "build/eco/src/rtl/sce_sram_2p.sv",
    "build/eco/src/rtl/sce_clock_gate.sv",
    "build/eco/src/rtl/sce_ingress.sv",
    "build/eco/src/rtl/sce_stream_fifo.sv",
    "build/eco/src/rtl/sce_decompressor.sv",
    "build/eco/src/rtl/sce_stream.sv",
    "build/eco/src/rtl/sce_xbar.sv",
    "build/eco/src/rtl/sce_sequencer.sv",
    "build/eco/src/rtl/sce_align_fifo.sv",
    "build/eco/src/rtl/sce_compare.sv",
    "build/eco/src/rtl/sce_fail_packer.sv",
    "build/eco/src/rtl/sce_slice_cfg.sv",
    "build/eco/src/rtl/sce_slice_ctl.sv",
    "build/eco/src/rtl/sce_slice.sv"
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
      "build/eco/src/rtl/sce_sync.sv",
      "build/eco/src/rtl/sce_reset_ctrl.sv",
      "build/eco/src/rtl/sce_lane_port.sv",
      "build/eco/src/rtl/sce_merge_node.sv",
      "build/eco/src/rtl/sce_run_ctrl.sv",
      "build/eco/src/rtl/sce_apb_slave.sv",
      "build/eco/src/rtl/sce_cfg_responder.sv",
      "build/eco/src/rtl/sce_cfg_bus.sv",
      "build/eco/src/rtl/sce_top.sv",
      "build/eco/src/tb/sce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/sce_model.py",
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
