{
  "top": "ofdr_engine",
  "files": [
    "rtl/ofdr_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/unit_clock_gate.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/ring_node.sv",
    "rtl/config_cdc.sv",
    "rtl/config_regs.sv",
    "rtl/ingress.sv",
    "rtl/sweep_buffer.sv",
    "rtl/chirp_gen.sv",
    "rtl/chirp_table.sv",
    "rtl/prechirp.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/postchirp.sv",
    "rtl/range_buffer.sv",
    "rtl/engine_ctrl.sv",
    "rtl/engine_core.sv",
    "rtl/window_table.sv",
    "rtl/gauge_multiplier.sv",
    "rtl/gauge_butterfly.sv",
    "rtl/gauge_fft.sv",
    "rtl/gauge_unit.sv",
    "rtl/ofdr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "smp_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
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
    "top": "ofdr_engine_tb",
    "files": [
      "tb/ring_agent.sv",
      "tb/stream_monitor.sv",
      "tb/gate_monitor_pkg.sv",
      "tb/ofdr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=backpressure",
      "+test=abort",
      "+test=edge",
      "+test=full",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=slow_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofdr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ofdr_engine.sdc"
    ]
  },
  "goal": {
    "figure": "lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
