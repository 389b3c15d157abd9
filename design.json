{
  "top": "ixia_rse",
  "files": [
    "rtl/rse_cfg_sync.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_compare.sv",
    "rtl/rse_dma_in.sv",
    "rtl/rse_fadd.sv",
    "rtl/rse_lane.sv",
    "rtl/rse_pack.sv",
    "rtl/rse_partition.sv",
    "rtl/rse_repack.sv",
    "rtl/rse_reset_mask.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_ring.sv",
    "rtl/rse_rx.sv",
    "rtl/rse_seq.sv",
    "rtl/rse_sram.sv",
    "rtl/rse_steer.sv",
    "rtl/rse_step_range.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_tx.sv",
    "rtl/ixia_rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ixia_rse_tb",
    "files": [
      "tb/ixia_rse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=steps",
      "+test=partner_lead",
      "+test=errors",
      "+test=abort",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=reset_random",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ixia_rse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
