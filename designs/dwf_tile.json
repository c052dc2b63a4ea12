{
  "top": "dwf_tile",
  "files": [
    "rtl/dwf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mult_16x16.sv",
    "rtl/mult_28x16.sv",
    "rtl/round16.sv",
    "rtl/normalizer.sv",
    "rtl/projection.sv",
    "rtl/hop_input.sv",
    "rtl/hop_multiplier.sv",
    "rtl/pairing_buffer.sv",
    "rtl/accumulator_ring.sv",
    "rtl/repack.sv",
    "rtl/hop_unit.sv",
    "rtl/sweep_round.sv",
    "rtl/sweep_lane.sv",
    "rtl/sweep_unit.sv",
    "rtl/scratch_arbiter.sv",
    "rtl/drain.sv",
    "rtl/dwf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dwf_top_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/bank_write_buffer.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_64x28.sv",
      "rtl/ingress.sv",
      "rtl/scheduler.sv",
      "rtl/network.sv",
      "rtl/egress.sv",
      "rtl/egress_port.sv",
      "rtl/ring_node.sv",
      "rtl/dwf_top.sv",
      "tb/dwf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=traffic",
      "+test=workload",
      "+test=exponents",
      "+test=reuse",
      "+test=stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=coef",
      "+test=errors",
      "+test=precision",
      "+test=bank_buffers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwf_tile/config.mk",
    "sdc": [
      "constraints/dwf_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
