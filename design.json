{
  "top": "mrn",
  "files": [
    "rtl/mrn_clock_gate.v",
    "rtl/mrn_sram_128x64.v",
    "rtl/mrn_sram_32x46.v",
    "rtl/mrn_bist_mux.v",
    "rtl/mrn_bank.v",
    "rtl/mrn_pred_*.v",
    "rtl/mrn_ring.v",
    "rtl/mrn_predict.v",
    "rtl/mrn_tracker.v",
    "rtl/mrn_verify*.v",
    "rtl/mrn_train*.v",
    "rtl/mrn_config.v",
    "rtl/mrn_bist.v",
    "rtl/mrn_ldb.v",
    "rtl/mrn.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrn_tb",
    "files": [
      "tb/mrn_ref.sv",
      "tb/mrn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist +sram_stuck=u_train.u_bank_2",
      "+test=tracker",
      "+test=verify",
      "+test=train",
      "+test=flush",
      "+test=reset",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=config",
      "+test=bus",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mrn_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mrn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}