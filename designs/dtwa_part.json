{
  "top": "dtwa_part",
  "files": [
    "rtl/dtwa_part.sv",
    "rtl/lane.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtwa_tb",
    "files": [
      "rtl/cdc_fifo.sv",
      "rtl/csr.sv",
      "rtl/dtwa.sv",
      "rtl/egress.sv",
      "rtl/ingress.sv",
      "rtl/plane_bank.sv",
      "rtl/queue_mgr.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_node.sv",
      "rtl/sequencer.sv",
      "rtl/steer.sv",
      "rtl/strip_link.sv",
      "rtl/sync_cell.sv",
      "tb/dtwa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=edges",
      "+test=config",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtwa_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/dtwa_part/config.mk",
    "sdc": [
      "flow/dtwa_part/func.sdc",
      "flow/dtwa_part/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
