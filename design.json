{
  "top": "whistler_lss",
  "files": [
    "rtl/lss_pkg.sv",
    "rtl/lss_schedule_pkg.sv",
    "rtl/lss_anyhit_queue.sv",
    "rtl/lss_axi_regs.sv",
    "rtl/lss_clock_divider.sv",
    "rtl/lss_clock_gate.sv",
    "rtl/lss_coef_engine.sv",
    "rtl/lss_datapath.sv",
    "rtl/lss_datapath_control.sv",
    "rtl/lss_discriminant.sv",
    "rtl/lss_event_counters.sv",
    "rtl/lss_fma.sv",
    "rtl/lss_fma_add.sv",
    "rtl/lss_fma_adder.sv",
    "rtl/lss_fma_compress.sv",
    "rtl/lss_fma_increment.sv",
    "rtl/lss_fma_lead_count.sv",
    "rtl/lss_fma_lza.sv",
    "rtl/lss_fma_lzc.sv",
    "rtl/lss_fma_normalize.sv",
    "rtl/lss_fma_or_scan.sv",
    "rtl/lss_fma_tree.sv",
    "rtl/lss_hit_record.sv",
    "rtl/lss_operand_select.sv",
    "rtl/lss_prim_stage.sv",
    "rtl/lss_ram_hit.sv",
    "rtl/lss_ram_prim.sv",
    "rtl/lss_ram_ray.sv",
    "rtl/lss_ray_stage.sv",
    "rtl/lss_recip.sv",
    "rtl/lss_recip_stage.sv",
    "rtl/lss_recip_table.sv",
    "rtl/lss_reset_sync.sv",
    "rtl/lss_result_queue.sv",
    "rtl/lss_rf_anyhit.sv",
    "rtl/lss_rf_tag.sv",
    "rtl/lss_root_select.sv",
    "rtl/lss_value_store.sv",
    "rtl/whistler_lss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whistler_lss_tb",
    "files": [
      "tb/whistler_lss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=verdicts",
      "+test=pending",
      "+test=overtake",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=corners",
      "+test=all_hits",
      "+test=end_markers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lss_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/whistler_lss_func.sdc",
      "constraints/whistler_lss_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_test_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-precision Function Interpolator for Multimedia Applications, chapter 3"
    ]
  }
}
