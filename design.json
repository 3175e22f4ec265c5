{
  "top": "lpc",
  "files": [
    "rtl/lpc_sync.sv",
    "rtl/lpc_reset_sync.sv",
    "rtl/lpc_clock_gate.sv",
    "rtl/lpc_sram_256x128.sv",
    "rtl/lpc_sram_256x64.sv",
    "rtl/lpc_lane_checker.sv",
    "rtl/lpc_cmd_tracker.sv",
    "rtl/lpc_trigger_qualifier.sv",
    "rtl/lpc_trace_writer.sv",
    "rtl/lpc_cmd_ring.sv",
    "rtl/lpc_timebase.sv",
    "rtl/lpc_apb_slave.sv",
    "rtl/lpc_regfile.sv",
    "rtl/lpc_readback.sv",
    "rtl/lpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpc_tb",
    "files": [
      "tb/lpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/link_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link",
      "+test=core_reset",
      "+test=sync",
      "+test=qualifier",
      "+test=qualifier +seed=3",
      "+test=trace",
      "+test=readback_live",
      "+test=regs",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+23 +seed=5",
      "+test=ring_command,apb_reset_hold,core_reset_phase,apb_reset_repeat"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lpc.sdc"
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
