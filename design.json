{
  "top": "cibch_tx",
  "files": [
    "rtl/cibch_pkg.sv",
    "rtl/cibch_sync.sv",
    "rtl/cibch_reset_sync.sv",
    "rtl/cibch_clock_gate.sv",
    "rtl/cibch_regfile.sv",
    "rtl/cibch_input_stage.sv",
    "rtl/cibch_address_sequencer.sv",
    "rtl/cibch_flop_line.sv",
    "rtl/cibch_macro_line.sv",
    "rtl/cibch_delay_store.sv",
    "rtl/cibch_parity_reduction.sv",
    "rtl/cibch_parity_lane.sv",
    "rtl/cibch_output_stage.sv",
    "rtl/cibch_core_control.sv",
    "rtl/cibch_ahb_slave.sv",
    "rtl/cibch_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cibch_tx_tb",
    "files": [
      "tb/cibch_tb_pkg.sv",
      "tb/cibch_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=zeroing +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=first_access +seed=6",
      "+test=ahb +seed=7",
      "+test=core_access_reset +seed=8",
      "+test=errinj +seed=9",
      "+test=period +seed=10",
      "+test=fabric_reset_sweep +seed=13 +period_ns=1.5",
      "+test=core_access_reset +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cibch_tx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
