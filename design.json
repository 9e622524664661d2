{
  "top": "dtwa",
  "files": [
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/dtwa.sv",
    "rtl/dtwa_part.sv",
    "rtl/egress.sv",
    "rtl/ingress.sv",
    "rtl/lane.sv",
    "rtl/plane_bank.sv",
    "rtl/queue_mgr.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sequencer.sv",
    "rtl/steer.sv",
    "rtl/strip_link.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "dtwa_tb",
    "files": [
      "tb/dtwa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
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
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "dtwa_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/dtwa/config.mk",
    "sdc": [
      "flow/dtwa/func.sdc",
      "flow/dtwa/shift.sdc"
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
