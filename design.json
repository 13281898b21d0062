{
  "top": "xent_shard",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/ring_node.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/logit_buffer.sv",
    "rtl/skid_buffer.sv",
    "rtl/hidden_ingress.sv",
    "rtl/lane_accumulate.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_multiply.sv",
    "rtl/lane_align_sum.sv",
    "rtl/lane.sv",
    "rtl/register_file.sv",
    "rtl/sequencer.sv",
    "rtl/weight_loader.sv",
    "rtl/fp32_add.sv",
    "rtl/gradient_round.sv",
    "rtl/gradient_unit.sv",
    "rtl/exp2_angle.sv",
    "rtl/exp2_seed_table.sv",
    "rtl/exp2_unit.sv",
    "rtl/spaced_delay_line.sv",
    "rtl/fp32_fma.sv",
    "rtl/merge_rx_buffer.sv",
    "rtl/log2_angle.sv",
    "rtl/log2_seed_table.sv",
    "rtl/log2_unit.sv",
    "rtl/merge_unit.sv",
    "rtl/sram_256x128.sv",
    "rtl/statistics_banks.sv",
    "rtl/statistics_unit.sv",
    "rtl/xent_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tb_xent_shard",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_master.sv",
      "tb/stream_driver.sv",
      "tb/gradient_sink.sv",
      "tb/link_engine.sv",
      "tb/tb_xent_shard.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chip0,gradient_ready,last_lse_fall +case=chip0",
      "+test=chip7",
      "+test=token_major",
      "+test=large",
      "+test=groups,hidden_pauses +case=groups",
      "+test=special",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=5",
      "+test=crossing +seed=7",
      "+test=both_resets +seed=9",
      "+test=partial"
    ]
  },
  "spec": null,
  "model": "model/xent_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
