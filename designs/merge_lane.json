{
  "top": "merge_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sram_bank.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/bipred_buffer.sv",
    "rtl/lane/cost.sv",
    "rtl/lane/horizontal_filter.sv",
    "rtl/lane/interpolator.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/luma_filter.sv",
    "rtl/lane/merge_lane.sv",
    "rtl/lane/prefix_adder.sv",
    "rtl/lane/satd4x4.sv",
    "rtl/lane/sse.sv",
    "rtl/lane/tile_cache.sv",
    "rtl/lane/tile_tags.sv",
    "rtl/lane/vertical_filter.sv",
    "rtl/lane/vertical_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "merge_engine_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/port_register.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/candidate_loop.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/cost_compare.sv",
      "rtl/top/cost_select.sv",
      "rtl/top/cu_sequencer.sv",
      "rtl/top/engine_registers.sv",
      "rtl/top/history_table.sv",
      "rtl/top/lane_assign.sv",
      "rtl/top/merge_engine.sv",
      "rtl/top/merge_list.sv",
      "rtl/top/miss_arbiter.sv",
      "rtl/top/motion_average.sv",
      "rtl/top/motion_input.sv",
      "rtl/top/motion_scale.sv",
      "rtl/top/neighbour_store.sv",
      "rtl/top/pll_control.sv",
      "rtl/top/result_output.sv",
      "rtl/top/source_broadcast.sv",
      "rtl/top/temporal_candidate.sv",
      "rtl/pll/core_pll.sv",
      "tb/pll_stimulus_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/handshake_monitor.sv",
      "tb/reference_cache.sv",
      "tb/result_checker.sv",
      "tb/ring_driver.sv",
      "tb/west_driver.sv",
      "tb/merge_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload +case=workload +ctus=1",
      "+test=bottom +case=bottom",
      "+test=backpressure +case=small +cus=6",
      "+test=storm +case=storm",
      "+test=resets +case=small",
      "+test=ring +case=zero",
      "+test=testmode +case=filter",
      "+test=select +case=select",
      "+test=stalls +case=column +seed=1",
      "+test=stalls +case=small +cus=6 +seed=2",
      "+test=series +case=picture,reach,wide,tall",
      "+test=cycles +case=resident"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/merge_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/merge_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
