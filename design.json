{
  "top": "sigatoka",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/flit_unpacker.sv",
    "rtl/slot_crossbar.sv",
    "rtl/line_assembler.sv",
    "rtl/header_queue.sv",
    "rtl/line_buffer.sv",
    "rtl/ld_scheduler.sv",
    "rtl/credit_pool.sv",
    "rtl/response_merger.sv",
    "rtl/axi_registers.sv",
    "rtl/sigatoka.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sigatoka_tb",
    "files": ["macros/fakeregfile_128x64.v", "macros/fakeregfile_64x64.v", "model/sigatoka_reference.sv", "tb/sigatoka_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=headers8", "+test=staging", "+test=errors", "+test=limit1",
                 "+test=backpressure", "+test=axi", "+test=resets", "+test=link", "+test=random +seed=1",
                 "+test=testmode"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sigatoka_reference.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_rx_cycles_per_flit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
