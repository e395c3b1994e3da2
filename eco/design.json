{
  "top": "thebe_fbc",
  "files": [
    "build/eco/src/rtl/fbc_pkg.sv",
    "build/eco/src/rtl/fbc_sram_512x64.sv",
    "build/eco/src/rtl/fbc_clock_gate.sv",
    "build/eco/src/rtl/fbc_sync.sv",
    "build/eco/src/rtl/fbc_reset_sync.sv",
    "build/eco/src/rtl/fbc_cdc.sv",
    "build/eco/src/rtl/fbc_ahb_regs.sv",
    "build/eco/src/rtl/fbc_pixel_in.sv",
    "build/eco/src/rtl/fbc_row_buffer.sv",
    "build/eco/src/rtl/fbc_transform.sv",
    "build/eco/src/rtl/fbc_coef_regfile.sv",
    "build/eco/src/rtl/fbc_level_eval.sv",
    "build/eco/src/rtl/fbc_level_search.sv",
    "build/eco/src/rtl/fbc_packer.sv",
    "build/eco/src/rtl/fbc_code_core.sv",
    "build/eco/src/rtl/fbc_line_store.sv",
    "build/eco/src/rtl/thebe_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thebe_fbc_tb",
    "files": [
      "build/eco/src/tb/fbc_reference_model.sv",
      "build/eco/src/tb/thebe_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_pixels.hex",
      "tests/cases/workload_beats.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +then=stall",
      "+test=frames",
      "+test=widths +then=event_latency",
      "+test=core_reset +then=stall_quiet",
      "+test=fabric_reset",
      "+test=events +then=stall_merge,stall_race_all",
      "+test=resets +then=stall_resets",
      "+test=ahb +then=stall_clear,stall_race",
      "+test=phases",
      "+test=rate166",
      "+test=height +then=tall +watchdog_ns=1.6e7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/thebe_fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/thebe_fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
