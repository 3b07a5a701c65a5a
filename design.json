{
  "top": "fec_slice",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_ready.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/syndrome_tree.v",
    "rtl/ebch_decoder.v",
    "rtl/soft_select.v",
    "rtl/column_decoder_pool.v",
    "rtl/column_lanes.v",
    "rtl/row_datapath.v",
    "rtl/input_packer.v",
    "rtl/frame_control.v",
    "rtl/output_stage.v",
    "rtl/ring_cdc.v",
    "rtl/ring_node.v",
    "rtl/fec_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_slice_tb",
    "files": [
      "tb/fec_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=directed",
      "+test=dsp_reset",
      "+test=ring_reset",
      "+test=framing",
      "+test=ring",
      "+test=latency",
      "+test=lanes",
      "+test=targeted",
      "+test=clear_timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "coded_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
