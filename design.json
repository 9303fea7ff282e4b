{
  "top": "ctb",
  "files": [
    "rtl/ctb_sync.sv",
    "rtl/ctb_reset_sync.sv",
    "rtl/ctb_clock_gate.sv",
    "rtl/ctb_copy_register.sv",
    "rtl/ctb_ram_replay.sv",
    "rtl/ctb_ram_frame.sv",
    "rtl/ctb_rf_tracker.sv",
    "rtl/ctb_passthrough.sv",
    "rtl/ctb_tx_remap.sv",
    "rtl/ctb_tx_packer.sv",
    "rtl/ctb_replay.sv",
    "rtl/ctb_tx_framer.sv",
    "rtl/ctb_rx_writer.sv",
    "rtl/ctb_rx_unpacker.sv",
    "rtl/ctb_rx_restore.sv",
    "rtl/ctb_scheduler.sv",
    "rtl/ctb_csr.sv",
    "rtl/ctb_ring_node.sv",
    "rtl/ctb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ctb_tb",
    "files": [
      "model/ctb_model.sv",
      "tb/ctb_tb_pkg.sv",
      "tb/ctb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_traffic",
      "+test=disable",
      "+test=rx_errors",
      "+test=replay",
      "+test=tracker",
      "+test=long_rtt",
      "+test=rx_flood",
      "+test=latency",
      "+test=stalls",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctb_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/ctb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
