{
  "top": "trace_decoder",
  "files": [
    "rtl/trace_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/beat_aligner.sv",
    "rtl/field_decoder.sv",
    "rtl/reconstruction.sv",
    "rtl/record_builder.sv",
    "rtl/record_ring.sv",
    "rtl/ring_drain.sv",
    "rtl/output_port.sv",
    "rtl/register_ring.sv",
    "rtl/register_file.sv",
    "rtl/trace_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trace_decoder_tb",
    "files": ["tb/trace_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fields",
      "+test=trigger",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_reset",
      "+test=discard",
      "+test=backpressure",
      "+test=registers",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trace_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
