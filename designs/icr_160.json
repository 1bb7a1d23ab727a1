{
  "top": "icr_160",
  "files": [
    "build/icr_160/src/rtl/icr_pkg.sv",
    "build/icr_160/src/rtl/icr_clock_gate.sv",
    "build/icr_160/src/rtl/icr_sync.sv",
    "build/icr_160/src/rtl/icr_reset_sync.sv",
    "build/icr_160/src/rtl/icr_bank_ram.sv",
    "build/icr_160/src/rtl/icr_fifo_ram.sv",
    "build/icr_160/src/rtl/icr_input.sv",
    "build/icr_160/src/rtl/icr_sequencer.sv",
    "build/icr_160/src/rtl/icr_window.sv",
    "build/icr_160/src/rtl/icr_merge.sv",
    "build/icr_160/src/rtl/icr_rowbuf.sv",
    "build/icr_160/src/rtl/icr_bank.sv",
    "build/icr_160/src/rtl/icr_retire.sv",
    "build/icr_160/src/rtl/icr_fifo.sv",
    "build/icr_160/src/rtl/icr_revision_bit.sv",
    "build/icr_160/src/rtl/icr_ring.sv",
    "build/icr_160/src/rtl/icr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/icr_160/src/expect/icr_expected.sv",
      "build/icr_160/src/model/icr_model.sv",
      "build/icr_160/src/tb/icr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=random +seed=1 +period_ns=6.25",
      "+test=random +seed=2 +period_ns=6.25",
      "+test=corners +period_ns=6.25",
      "+test=short_rows +period_ns=6.25",
      "+test=blanked +period_ns=6.25",
      "+test=reset_core +period_ns=6.25",
      "+test=reset_link +period_ns=6.25",
      "+test=reset_ring +then=reset_core_config +period_ns=6.25",
      "+test=registers +period_ns=6.25",
      "+test=close_stall +period_ns=6.25",
      "+test=dense_sparse +period_ns=6.25"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/icr_160/src/model/icr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/icr_160_func.sdc"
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
