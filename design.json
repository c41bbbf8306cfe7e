{
  "top": "ldc_top",
  "files": [
    "rtl/common/axis_slice.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_256x16.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_2p_ctrl.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/block_coder.sv",
    "rtl/lane/block_store.sv",
    "rtl/lane/context_fetch.sv",
    "rtl/lane/context_writeback.sv",
    "rtl/lane/lane_back.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/lane_front.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/ldc_lane.sv",
    "rtl/lane/mapper.sv",
    "rtl/lane/option_select.sv",
    "rtl/lane/packer.sv",
    "rtl/lane/residual_buffer.sv",
    "rtl/lane/slot_credits.sv",
    "rtl/top/bank.sv",
    "rtl/top/bist_sequencer.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/config_core.sv",
    "rtl/top/config_mailbox.sv",
    "rtl/top/high_water.sv",
    "rtl/top/ldc_top.sv",
    "rtl/top/packet_store.sv",
    "rtl/top/register_ring.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/scheduler.sv",
    "rtl/top/write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ldc_tb",
    "files": [
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=backpressure",
      "+test=throttle",
      "+test=idle",
      "+test=resync",
      "+test=bist",
      "+test=bist +event=early",
      "+test=worst_block",
      "+test=zero_runs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ldc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_samples_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
