{
  "top": "kura_lane",
  "files": [
    "rtl/tes_pkg.sv",
    "rtl/tes_clock_gate.sv",
    "rtl/lane_fp_mul.sv",
    "rtl/lane_fp_add.sv",
    "rtl/lane_fma.sv",
    "rtl/lane_combine.sv",
    "rtl/lane_weights.sv",
    "rtl/lane_bank_ram.sv",
    "rtl/lane_fill.sv",
    "rtl/lane_gather.sv",
    "rtl/lane_result.sv",
    "rtl/kura_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kura_tes_tb",
    "files": [
      "rtl/tes_pkg.sv",
      "rtl/tes_sync.sv",
      "rtl/tes_clock_gate.sv",
      "rtl/tes_reset_ctrl.sv",
      "rtl/tes_fifo_ram.sv",
      "rtl/tes_input_fifo.sv",
      "rtl/tes_parser.sv",
      "rtl/tes_header_ram.sv",
      "rtl/tes_header_queue.sv",
      "rtl/tes_factor_proc.sv",
      "rtl/tes_domain_gen.sv",
      "rtl/tes_distributor.sv",
      "rtl/tes_out_ram.sv",
      "rtl/tes_output_buffer.sv",
      "rtl/kura_tes.sv",
      "tb/kura_tes_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=shared_edges +seed=2",
      "+test=culled +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset_sclk +seed=5",
      "+test=reset_gclk +seed=6",
      "+test=reset_both +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=workload +seed=9",
      "+test=fill_pressure +seed=10",
      "+test=contention +seed=11",
      "+test=spread +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/kura_tes_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kura_lane/config.mk",
    "sdc": [
      "flow/constraints/kura_lane.sdc"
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
