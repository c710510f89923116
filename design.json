{
  "top": "croaker_wge",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/core_reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_2048x39.sv",
    "rtl/control.sv",
    "rtl/popcount_128.sv",
    "rtl/population_order.sv",
    "rtl/tile_loader.sv",
    "rtl/tile_buffers.sv",
    "rtl/lowest_bit_finder.sv",
    "rtl/mask_scanner.sv",
    "rtl/operand_gather.sv",
    "rtl/leading_zero_count.sv",
    "rtl/fp32_add.sv",
    "rtl/fp8_multiply.sv",
    "rtl/mac_cell.sv",
    "rtl/mac_array.sv",
    "rtl/partial_lane.sv",
    "rtl/drain_port.sv",
    "rtl/partial_unit.sv",
    "rtl/croaker_wge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "croaker_wge_tb",
    "files": [
      "build/bench/tb/croaker_wge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=dense",
      "+test=sparse +seed=3",
      "+test=special",
      "+test=review",
      "+test=group_stall",
      "+test=registers",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=7",
      "+test=both_resets +seed=11",
      "+test=close_tokens,short_after_long,queue_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/croaker_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/croaker_wge.sdc",
      "flow/constraints/scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
