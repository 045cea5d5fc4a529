{
  "top": "phasmid_tile",
  "files": [
    "rtl/alu_context_store.sv",
    "rtl/alu_operand_select.sv",
    "rtl/alu_pe.sv",
    "rtl/alu_readout.sv",
    "rtl/sfu.sv",
    "rtl/sfu_coef_store.sv",
    "rtl/sfu_context_store.sv",
    "rtl/sfu_divsqrt.sv",
    "rtl/sfu_poly.sv",
    "rtl/tile_config.sv",
    "rtl/tile_link.sv",
    "rtl/tile_result.sv",
    "rtl/tile_schedule.sv",
    "rtl/tile_writeback.sv",
    "rtl/clock_gate.sv",
    "rtl/phasmid_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phasmid_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/apb_regs.sv",
      "rtl/cmd_cdc.sv",
      "rtl/core_ctrl.sv",
      "rtl/cfg_tx.sv",
      "rtl/coef_ld.sv",
      "rtl/in_wr.sv",
      "rtl/feeder.sv",
      "rtl/feed_strip.sv",
      "rtl/collector.sv",
      "rtl/out_rd.sv",
      "rtl/phasmid_top.sv",
      "tb/apb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/phasmid_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_sink",
      "+test=links",
      "+test=arith",
      "+test=reset_core",
      "+test=reset_cross",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=framing",
      "+test=run_control",
      "+test=collector",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/phasmid_array.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/phasmid_tile.sdc"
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
