{
  "top": "felis_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/felis_rtr.sv",
    "rtl/rtr_alloc.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_gated_bank.sv",
    "rtl/rtr_config_shadow.sv",
    "rtl/rtr_control.sv",
    "rtl/rtr_counters.sv",
    "rtl/rtr_eject.sv",
    "rtl/rtr_inject.sv",
    "rtl/rtr_link_input.sv",
    "rtl/rtr_link_output.sv",
    "rtl/rtr_port.sv",
    "rtl/rtr_prefetch.sv",
    "rtl/rtr_queue.sv",
    "rtl/rtr_regs.sv",
    "rtl/rtr_reset_ctrl.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_route_config.sv",
    "rtl/rtr_sram_64x64.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_sync_clear.sv",
    "rtl/rtr_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "felis_rtr_tb",
    "files": [
      "build/bench/model/rtr_model_pkg.sv",
      "build/bench/tb/felis_rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall_stream",
      "+test=contention",
      "+test=local_ready",
      "+test=rings",
      "+test=link_down",
      "+test=reset_core +seed=15 +verilator+rand+reset+2",
      "+test=reset_fabric +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=regs",
      "+test=long_count"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/model/rtr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "rtr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/felis_rtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
