{
  "top": "gemv_engine",
  "files": [
    "rtl/gemv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/fp16_unpack.sv",
    "rtl/fp16_multiplier.sv",
    "rtl/fp32_adder.sv",
    "rtl/int_to_fp32.sv",
    "rtl/fp32_to_bf16.sv",
    "rtl/pass_tracker.sv",
    "rtl/mac_lane.sv",
    "rtl/int_path.sv",
    "rtl/fp_ring.sv",
    "rtl/fp_path.sv",
    "rtl/merge_unit.sv",
    "rtl/result_fifo.sv",
    "rtl/fill_queue.sv",
    "rtl/bist_collar.sv",
    "rtl/gemv_partition.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipeline.sv",
    "rtl/memory_ports.sv",
    "rtl/quantizer.sv",
    "rtl/outlier_select.sv",
    "rtl/ingress.sv",
    "rtl/request_queue.sv",
    "rtl/fill_port.sv",
    "rtl/fill_station.sv",
    "rtl/control_station.sv",
    "rtl/broadcast_station.sv",
    "rtl/result_station.sv",
    "rtl/mbist_station.sv",
    "rtl/sequencer.sv",
    "rtl/result_collector.sv",
    "rtl/command_unit.sv",
    "rtl/mbist_controller.sv",
    "rtl/gemv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gemv_tb",
    "files": [
      "model/gemv_model_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/act_source.sv",
      "tb/result_sink.sv",
      "tb/dma_model.sv",
      "tb/stream_rules.sv",
      "tb/reset_monitor.sv",
      "tb/request_timer.sv",
      "tb/gemv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_reject",
      "+test=limits",
      "+test=r1_eager_dma",
      "+test=r2_fill_burst",
      "+test=r3_mbist_late_column",
      "+test=r4_reset_mid_traffic",
      "+test=r5_tile_cycles",
      "+test=r6_row_scale",
      "+test=resets",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemv_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "gemv_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_engine/config.mk",
    "sdc": [
      "constraints/gemv_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
