{
  "top": "gemv_partition",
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
    "rtl/gemv_partition.sv"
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
    "sync": true
  },
  "bench": {
    "top": "partition_tb",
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
      "model/gemv_model_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tests/partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=specials",
      "+test=fill",
      "+test=results",
      "+test=mbist",
      "+test=reset",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemv_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_partition/config.mk",
    "sdc": [
      "constraints/gemv_partition_func.sdc"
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
