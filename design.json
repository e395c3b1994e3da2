{
  "top": "thebe_fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sram.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_cdc.sv",
    "rtl/fbc_ahb_regs.sv",
    "rtl/fbc_pixel_in.sv",
    "rtl/fbc_row_buffer.sv",
    "rtl/fbc_transform.sv",
    "rtl/fbc_coef_regfile.sv",
    "rtl/fbc_level_eval.sv",
    "rtl/fbc_level_search.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_code_core.sv",
    "rtl/fbc_line_store.sv",
    "rtl/thebe_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "thebe_fbc_tb",
    "files": ["tb/fbc_reference_model.sv", "tb/thebe_fbc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload_pixels.hex", "tests/cases/workload_beats.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +then=stall",
      "+test=frames +then=cut_frames",
      "+test=widths +then=event_latency",
      "+test=core_reset +then=stall_quiet,config_reset",
      "+test=fabric_reset +then=wide_resets",
      "+test=events +then=stall_merge,stall_race_all",
      "+test=resets +then=stall_resets",
      "+test=ahb +then=stall_clear,stall_race",
      "+test=phases",
      "+test=rate166",
      "+test=height +then=tall +watchdog_ns=1.6e7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thebe_fbc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/thebe_fbc_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
