{
  "top": "operand_store",
  "files": [
    "build/eco/request_counters/rtl/operand_store_pkg.sv",
    "build/eco/request_counters/rtl/address_stage.sv",
    "build/eco/request_counters/rtl/bank_arbiter.sv",
    "build/eco/request_counters/rtl/bank_partition.sv",
    "build/eco/request_counters/rtl/bank_sram.sv",
    "build/eco/request_counters/rtl/clock_gate.sv",
    "build/eco/request_counters/rtl/control_port_cfg.sv",
    "build/eco/request_counters/rtl/control_port_core.sv",
    "build/eco/request_counters/rtl/descriptor_sram.sv",
    "build/eco/request_counters/rtl/descriptor_stage.sv",
    "build/eco/request_counters/rtl/flow_control.sv",
    "build/eco/request_counters/rtl/gated_register.sv",
    "build/eco/request_counters/rtl/lane_address.sv",
    "build/eco/request_counters/rtl/operand_store.sv",
    "build/eco/request_counters/rtl/output_fifo.sv",
    "build/eco/request_counters/rtl/partition_queue.sv",
    "build/eco/request_counters/rtl/pass_through.sv",
    "build/eco/request_counters/rtl/read_crossbar.sv",
    "build/eco/request_counters/rtl/request_counter.sv",
    "build/eco/request_counters/rtl/request_events.sv",
    "build/eco/request_counters/rtl/request_input.sv",
    "build/eco/request_counters/rtl/reset_synchronizer.sv",
    "build/eco/request_counters/rtl/response_merge.sv",
    "build/eco/request_counters/rtl/sync_cell.sv",
    "build/eco/request_counters/rtl/write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "operand_store_tb",
    "files": [
      "build/eco/request_counters/tb/operand_store_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/request_counters/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/request_counters/tests/cases",
      "+test=conflicts +cases=build/eco/request_counters/tests/cases",
      "+test=control +cases=build/eco/request_counters/tests/cases",
      "+test=resets +seed=1 +cases=build/eco/request_counters/tests/cases",
      "+test=resets +seed=2 +cases=build/eco/request_counters/tests/cases",
      "+test=passthrough +cases=build/eco/request_counters/tests/cases",
      "+test=random +seed=1 +cases=build/eco/request_counters/tests/cases",
      "+test=random +seed=2 +cases=build/eco/request_counters/tests/cases",
      "+test=random +seed=3 +cases=build/eco/request_counters/tests/cases",
      "+test=counters +cases=build/eco/request_counters/tests/cases",
      "+test=counter_resets +cases=build/eco/request_counters/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/request_counters/model/operand_store_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "bank_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/operand_store_counters/config.mk",
    "sdc": [
      "build/eco/request_counters/constraints/operand_store.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
