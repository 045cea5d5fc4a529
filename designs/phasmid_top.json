{
  "top": "phasmid_top",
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
    "rtl/phasmid_tile.sv",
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
    "rtl/phasmid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phasmid_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/phasmid_tb.sv"
    ],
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
  "model": "model/mmse_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "phasmid_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/phasmid_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
