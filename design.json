{
  "top": "langen_ffs",
  "files": [
    "rtl/ffs_pkg.sv",
    "rtl/ffs_bank.sv",
    "rtl/ffs_clock_gate.sv",
    "rtl/ffs_divide.sv",
    "rtl/ffs_ingest.sv",
    "rtl/ffs_log.sv",
    "rtl/ffs_phase.sv",
    "rtl/ffs_resample.sv",
    "rtl/ffs_reset_sync.sv",
    "rtl/ffs_ring.sv",
    "rtl/ffs_seq.sv",
    "rtl/ffs_sram.sv",
    "rtl/ffs_sync.sv",
    "rtl/ffs_warp.sv",
    "rtl/ffs_warp_fifo.sv",
    "rtl/ffs_xform.sv",
    "rtl/ffs_xform_cosine.sv",
    "rtl/ffs_xform_delay.sv",
    "rtl/ffs_xform_fixed.sv",
    "rtl/ffs_xform_lane.sv",
    "rtl/ffs_xform_rotate.sv",
    "rtl/ffs_xform_round.sv",
    "rtl/ffs_xform_sdf.sv",
    "rtl/ffs_xform_share.sv",
    "rtl/langen_ffs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "langen_ffs_tb",
    "files": [
      "tb/langen_ffs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=boot",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=frame_errors",
      "+test=config",
      "+test=rewrite",
      "+test=eig_reload",
      "+test=solve_copy"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ffs_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/langen_ffs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
