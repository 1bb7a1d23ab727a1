{
  "top": "icr",
  "files": [
    "rtl/icr_pkg.sv",
    "rtl/icr_clock_gate.sv",
    "rtl/icr_sync.sv",
    "rtl/icr_reset_sync.sv",
    "rtl/icr_bank_ram.sv",
    "rtl/icr_fifo_ram.sv",
    "rtl/icr_input.sv",
    "rtl/icr_sequencer.sv",
    "rtl/icr_window.sv",
    "rtl/icr_merge.sv",
    "rtl/icr_rowbuf.sv",
    "rtl/icr_bank.sv",
    "rtl/icr_retire.sv",
    "rtl/icr_fifo.sv",
    "rtl/icr_revision_bit.sv",
    "rtl/icr_ring.sv",
    "rtl/icr.sv"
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
      "expect/icr_expected.sv",
      "model/icr_model.sv",
      "tb/icr_tb.sv"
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
  "model": "model/icr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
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
