{
  "top": "pusch",
  "files": [
    "rtl/acs8.sv",
    "rtl/angle_cordic.sv",
    "rtl/boundary_store.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/crc24a.sv",
    "rtl/decoder_control.sv",
    "rtl/dft12.sv",
    "rtl/dmrs_table.sv",
    "rtl/egress.sv",
    "rtl/estimator.sv",
    "rtl/ingress.sv",
    "rtl/lane.sv",
    "rtl/llr_store.sv",
    "rtl/mbist.sv",
    "rtl/metric_distance.sv",
    "rtl/qpp_address.sv",
    "rtl/qpp_table.sv",
    "rtl/readout.sv",
    "rtl/reencoder.sv",
    "rtl/register_port.sv",
    "rtl/registers.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/rotation_table.sv",
    "rtl/sample_store.sv",
    "rtl/sequencer.sv",
    "rtl/siso_backward.sv",
    "rtl/siso_forward.sv",
    "rtl/siso_output.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tail_metric.sv",
    "rtl/turbo_decoder.sv",
    "rtl/pusch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pusch_tb",
    "files": [
      "tb/stream_checker.sv",
      "tb/register_checker.sv",
      "tb/pusch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=early",
      "+test=mixed",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=reg_reset",
      "+test=resets",
      "+test=bist",
      "+test=weak",
      "+test=mixed +seed=2",
      "+test=errors +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pusch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_status_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
