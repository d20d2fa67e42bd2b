#!/usr/bin/env python3
# Writes designs/ems.json and designs/ems_port.json (generated; edit this script, not the JSON).
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

cells = [
    "rtl/ems_clock_gate.v",
    "rtl/ems_clock_mux.v",
    "rtl/ems_sync.v",
    "rtl/ems_reset_sync.v",
    "rtl/ems_secded_encode.v",
    "rtl/ems_secded_check.v",
]
port_units = [
    "rtl/ems_lane_receiver.v",
    "rtl/ems_notice_fifo.v",
    "rtl/ems_event_crossing.v",
    "rtl/ems_prefetch.v",
    "rtl/ems_response.v",
    "rtl/ems_context_buffer.v",
    "rtl/ems_packer.v",
    "rtl/ems_header_output.v",
    "rtl/ems_port.v",
]
top_units = [
    "rtl/ems_sram_bank.v",
    "rtl/ems_write_port.v",
    "rtl/ems_request_queue.v",
    "rtl/ems_allocator.v",
    "rtl/ems_bank.v",
    "rtl/ems_return_port.v",
    "rtl/ems_event_counter.v",
    "rtl/ems_registers.v",
    "rtl/ems_ring_node.v",
    "rtl/ems.v",
]
bench_files = ["tb/ems_tb.sv"]
runs = [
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
    "+test=ring_reset",
]
common = {
    "inc": [],
    "spec": "doc/plan.rst",
    "model": "model/ems_model.py",
    "platform": "asap7",
    "lineage": {"kind": "own", "documents": []},
}

top = dict(common)
top.update({
    "top": "ems",
    "files": cells + port_units + top_units,
    "clocks": [{"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333}]
    + [{"port": "rx_clk%d" % k, "period_ns": 1.6667, "target_ns": 1.6667} for k in range(8)]
    + [{"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
       {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "rx_rst_n%d" % k, "active": "low", "sync": False} for k in range(8)]
    + [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": {"top": "ems_tb", "files": bench_files, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "plusargs": runs},
    "macros": ["fakeram_256x128", "ems_port"],
    "flow": {"config": "flow/ems.mk", "sdc": ["constraints/ems_func.sdc"]},
    "goal": {"figure": "bench_cycles_per_vector", "claimed": None},
})

port = dict(common)
port.update({
    "top": "ems_port",
    "files": cells + port_units,
    "clocks": [{"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
               {"port": "rx_clk", "period_ns": 1.6667, "target_ns": 1.6667}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": False}],
    "bench": {"top": "ems_tb",
              "files": top_units + bench_files,
              "inc": [], "data": ["tests/cases"], "seconds": 40,
              "instance": "dut.u_port0", "plusargs": runs},
    "macros": [],
    "flow": {"config": "flow/ems_port.mk", "sdc": ["constraints/ems_port_func.sdc"]},
    "goal": {"figure": "area", "claimed": None},
})

for name, data in (("ems", top), ("ems_port", port)):
    with open(os.path.join(ROOT, "designs", name + ".json"), "w") as out:
        json.dump(data, out, indent=1)
        out.write("\n")
