{
  "top": "jeddah_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram.sv",
    "rtl/eq_input.sv",
    "rtl/eq_output.sv",
    "rtl/eq_ring.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_sequencer.sv",
    "rtl/eq_combiner.sv",
    "rtl/eq_detector.sv",
    "rtl/eq_error.sv",
    "rtl/jeddah_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.66,
      "target_ns": 12.66
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "jeddah_eq_tb",
    "files": [
      "tb/axis_stream_monitor.sv",
      "tb/jeddah_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=freeze",
      "+test=restart",
      "+test=backpressure",
      "+test=slow",
      "+test=refused",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=idle_tap_read",
      "+test=ctrl_slot_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jeddah_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jeddah_eq_func.sdc",
      "constraints/jeddah_eq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
