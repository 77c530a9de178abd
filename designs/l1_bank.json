{
  "top": "l1_bank",
  "files": [
    "models/fakeram_256x128.sv",
    "models/fakeram7_64x28.sv",
    "rtl/lib/l1_clock_gate.sv",
    "rtl/lib/l1_data_ram.sv",
    "rtl/lib/l1_tag_ram.sv",
    "rtl/bank/l1_bank_fill_buffer.sv",
    "rtl/bank/l1_bank_mshr.sv",
    "rtl/bank/l1_bank_protection.sv",
    "rtl/bank/l1_bank_request_queue.sv",
    "rtl/bank/l1_bank_response_queue.sv",
    "rtl/bank/l1_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tillite_l1_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "rtl/lib/l1_clock_mux.sv",
      "rtl/lib/l1_sampler_ram.sv",
      "rtl/lib/l1_sync.sv",
      "rtl/top/l1_round_robin.sv",
      "rtl/top/l1_skid_buffer.sv",
      "rtl/top/l1_output_buffer.sv",
      "rtl/top/l1_serial_multiplier.sv",
      "rtl/top/l1_reset_sequencer.sv",
      "rtl/top/l1_request_port.sv",
      "rtl/top/l1_request_crossbar.sv",
      "rtl/top/l1_landing_buffer.sv",
      "rtl/top/l1_response_crossbar.sv",
      "rtl/top/l1_miss_interface.sv",
      "rtl/top/l1_fill_interface.sv",
      "rtl/top/l1_sampler.sv",
      "rtl/top/l1_histogram.sv",
      "rtl/top/l1_distance_search.sv",
      "rtl/top/l1_axi_registers.sv",
      "rtl/top/l1_status_registers.sv",
      "rtl/top/tillite_l1.sv",
      "tb/l1_bench_pkg.sv",
      "tb/l1_reference_model.sv",
      "tb/l1_l2_model.sv",
      "tb/l1_axi_master.sv",
      "tb/tillite_l1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=random_mixed +seed=1",
      "+test=random_exact +seed=2",
      "+test=stall",
      "+test=fill_stream",
      "+test=reset",
      "+test=sampler_light",
      "+test=sampler_full",
      "+test=sampler_search"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1_reference_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/l1_bank/setup.tcl", "sdc": ["sdc/l1_bank_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
