{
 "inc": [],
 "spec": "doc/plan.rst",
 "model": "model/ems_model.py",
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "top": "ems",
 "files": [
  "rtl/ems_clock_gate.v",
  "rtl/ems_clock_mux.v",
  "rtl/ems_sync.v",
  "rtl/ems_reset_sync.v",
  "rtl/ems_secded_encode.v",
  "rtl/ems_secded_check.v",
  "rtl/ems_lane_receiver.v",
  "rtl/ems_notice_fifo.v",
  "rtl/ems_event_crossing.v",
  "rtl/ems_prefetch.v",
  "rtl/ems_response.v",
  "rtl/ems_context_buffer.v",
  "rtl/ems_packer.v",
  "rtl/ems_header_output.v",
  "rtl/ems_port.v",
  "rtl/ems_sram_bank.v",
  "rtl/ems_write_port.v",
  "rtl/ems_request_queue.v",
  "rtl/ems_allocator.v",
  "rtl/ems_bank.v",
  "rtl/ems_return_port.v",
  "rtl/ems_event_counter.v",
  "rtl/ems_registers.v",
  "rtl/ems_ring_node.v",
  "rtl/ems.v"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  },
  {
   "port": "rx_clk0",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk1",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk2",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk3",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk4",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk5",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk6",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "rx_clk7",
   "period_ns": 1.6667,
   "target_ns": 1.6667
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ems_tb",
  "files": [
   "tb/ems_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random_handles +seed=1 +independent_seed=172",
   "+test=backpressure +seed=2",
   "+test=backpressure +seed=3",
   "+test=race",
   "+test=ecc",
   "+test=errors",
   "+test=ring",
   "+test=core_reset",
   "+test=lane_reset +seed=4",
   "+test=lane_reset_full",
   "+test=ring_reset"
  ]
 },
 "macros": [
  "fakeram_256x128",
  "ems_port"
 ],
 "flow": {
  "config": "flow/ems.mk",
  "sdc": [
   "constraints/ems_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_vector",
  "claimed": null
 }
}
