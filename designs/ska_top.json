{
  "top": "ska_top",
  "files": [
    "rtl/common/ska_pkg.sv",
    "rtl/slice/ska_slice_pkg.sv",
    "rtl/common/ska_clock_gate.sv",
    "rtl/common/ska_ring_node.sv",
    "rtl/common/ska_sram.sv",
    "rtl/common/ska_sync.sv",
    "rtl/slice/ska_data_check.sv",
    "rtl/slice/ska_data_decoder.sv",
    "rtl/slice/ska_data_encoder.sv",
    "rtl/slice/ska_ift.sv",
    "rtl/slice/ska_ift_park.sv",
    "rtl/slice/ska_ift_pick.sv",
    "rtl/slice/ska_macro_port.sv",
    "rtl/slice/ska_op_arbiter.sv",
    "rtl/slice/ska_read_stages.sv",
    "rtl/slice/ska_reset_sweep.sv",
    "rtl/slice/ska_slice.sv",
    "rtl/slice/ska_slice_pipeline.sv",
    "rtl/slice/ska_slice_registers.sv",
    "rtl/slice/ska_tag_decoder.sv",
    "rtl/slice/ska_tag_encoder.sv",
    "rtl/slice/ska_write_history.sv",
    "rtl/top/ska_copy_sequencer.sv",
    "rtl/top/ska_dram_port.sv",
    "rtl/top/ska_front_end.sv",
    "rtl/top/ska_range_sequencer.sv",
    "rtl/top/ska_request_queue.sv",
    "rtl/top/ska_reset_control.sv",
    "rtl/top/ska_reset_sync.sv",
    "rtl/top/ska_response_merge.sv",
    "rtl/top/ska_scrub_sequencer.sv",
    "rtl/top/ska_spare_banks.sv",
    "rtl/top/ska_top.sv",
    "rtl/top/ska_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ska_tb",
    "files": [
      "tb/ska_ref_model.sv",
      "tb/ska_dram_model.sv",
      "tb/ska_ring_host.sv",
      "tb/ska_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=latency",
      "+test=misses",
      "+test=order",
      "+test=ecc",
      "+test=ecc_bits",
      "+test=spare",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random",
      "+test=power_on",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ska_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "ska_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/ska_top.mk",
    "sdc": [
      "constraints/ska_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_fetches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}