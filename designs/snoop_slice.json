{
  "top": "snoop_slice",
  "files": [
    "rtl/bowerbird_pkg.sv",
    "rtl/filter_way_ram.sv",
    "rtl/slice_input_queue.sv",
    "rtl/slice_nru_array.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_fragment_queue.sv",
    "rtl/slice_eviction_buffer.sv",
    "rtl/slice_snoop_unit.sv",
    "rtl/slice_result_arbiter.sv",
    "rtl/slice_init_sweep.sv",
    "rtl/slice_bist_engine.sv",
    "rtl/snoop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bowerbird_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/line_buffer_ram.sv",
      "rtl/pass_through.sv",
      "rtl/ingress.sv",
      "rtl/splitter.sv",
      "rtl/fragment_router.sv",
      "rtl/write_buffer.sv",
      "rtl/live_line_table.sv",
      "rtl/completion_unit.sv",
      "rtl/acknowledge.sv",
      "rtl/update_router.sv",
      "rtl/snoop_arbiter.sv",
      "rtl/response_unit.sv",
      "rtl/egress.sv",
      "rtl/apb_slave.sv",
      "rtl/register_crossing.sv",
      "rtl/control_registers.sv",
      "rtl/bist_controller.sv",
      "rtl/top_bist_engine.sv",
      "rtl/bowerbird.sv",
      "tb/reference_model.sv",
      "tb/neighbour_models.sv",
      "tb/scoreboard.sv",
      "tb/bowerbird_tb.sv"
    ],
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=ordering",
      "+test=updates",
      "+test=snoop_fill",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=victims",
      "+test=victim_sets",
      "+test=evictions",
      "+test=snoop_queue",
      "+test=line_waits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snoop_slice/config.mk",
    "sdc": [
      "constraints/snoop_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
