{
  "top": "lpc",
  "files": [
    "build/eco/rtl/lpc_sync.sv",
    "build/eco/rtl/lpc_reset_sync.sv",
    "build/eco/rtl/lpc_clock_gate.sv",
    "build/eco/rtl/lpc_sram_256x128.sv",
    "build/eco/rtl/lpc_sram_256x64.sv",
    "build/eco/rtl/lpc_lane_checker.sv",
    "build/eco/rtl/lpc_cmd_tracker.sv",
    "build/eco/rtl/lpc_trigger_qualifier.sv",
    "build/eco/rtl/lpc_trace_writer.sv",
    "build/eco/rtl/lpc_cmd_ring.sv",
    "build/eco/rtl/lpc_timebase.sv",
    "build/eco/rtl/lpc_apb_slave.sv",
    "build/eco/rtl/lpc_regfile.sv",
    "build/eco/rtl/lpc_readback.sv",
    "build/eco/rtl/lpc.sv"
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
      "+test=ring_command,apb_reset_hold,core_reset_phase,eco,apb_reset_repeat"
    ],
    "defines": {
      "LPC_REVISION": "2"
    }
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
