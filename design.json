{
  "top": "ackee_mdp",
  "files": [
    "rtl/mdp_clock_gate.sv",
    "rtl/mdp_sync.sv",
    "rtl/mdp_regfile_bank.sv",
    "rtl/mdp_read_pipe.sv",
    "rtl/mdp_write_arbiter.sv",
    "rtl/mdp_full_empty.sv",
    "rtl/mdp_staging.sv",
    "rtl/mdp_picker.sv",
    "rtl/mdp_ingress.sv",
    "rtl/mdp_ahb_slave.sv",
    "rtl/mdp_core_slice.sv",
    "rtl/ackee_mdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ackee_mdp_tb",
    "files": [
      "model/mdp_reference.sv",
      "tb/ackee_mdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=reads",
      "+test=messages",
      "+test=collisions",
      "+test=link_errors",
      "+test=ahb +power_up=14 +power_up_fabric=4 +verilator+rand+reset+1",
      "+test=core_reset +power_up=14 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fabric_reset +power_up=39 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdp_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_messages_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
