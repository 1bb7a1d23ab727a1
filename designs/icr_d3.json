{
  "top": "icr_d3",
  "files": [
    "build/icr_d3/src/rtl/icr_pkg.sv",
    "build/icr_d3/src/rtl/icr_clock_gate.sv",
    "build/icr_d3/src/rtl/icr_sync.sv",
    "build/icr_d3/src/rtl/icr_reset_sync.sv",
    "build/icr_d3/src/rtl/icr_bank_ram.sv",
    "build/icr_d3/src/rtl/icr_fifo_ram.sv",
    "build/icr_d3/src/rtl/icr_input.sv",
    "build/icr_d3/src/rtl/icr_sequencer.sv",
    "build/icr_d3/src/rtl/icr_window.sv",
    "build/icr_d3/src/rtl/icr_merge.sv",
    "build/icr_d3/src/rtl/icr_rowbuf.sv",
    "build/icr_d3/src/rtl/icr_bank.sv",
    "build/icr_d3/src/rtl/icr_retire.sv",
    "build/icr_d3/src/rtl/icr_fifo.sv",
    "build/icr_d3/src/rtl/icr_revision_bit.sv",
    "build/icr_d3/src/rtl/icr_ring.sv",
    "build/icr_d3/src/rtl/icr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icr_tb",
    "files": [
      "build/icr_d3/src/expect/icr_expected.sv",
      "build/icr_d3/src/model/icr_model.sv",
      "build/icr_d3/src/tb/icr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners",
      "+test=short_rows",
      "+test=blanked",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_ring +then=reset_core_config",
      "+test=registers",
      "+test=close_stall",
      "+test=dense_sparse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/icr_d3/src/model/icr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/icr_func.sdc"
    ]
  },
  "goal": {
    "figure": "events_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
