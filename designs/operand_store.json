{
  "top": "operand_store",
  "files": [
    "rtl/operand_store_pkg.sv",
    "rtl/address_stage.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_partition.sv",
    "rtl/bank_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/control_port_cfg.sv",
    "rtl/control_port_core.sv",
    "rtl/descriptor_sram.sv",
    "rtl/descriptor_stage.sv",
    "rtl/flow_control.sv",
    "rtl/gated_register.sv",
    "rtl/lane_address.sv",
    "rtl/operand_store.sv",
    "rtl/output_fifo.sv",
    "rtl/partition_queue.sv",
    "rtl/pass_through.sv",
    "rtl/read_crossbar.sv",
    "rtl/request_counter.sv",
    "rtl/request_events.sv",
    "rtl/request_input.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/response_merge.sv",
    "rtl/revision_bit.sv",
    "rtl/revision_field.sv",
    "rtl/sync_cell.sv",
    "rtl/write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/operand_store_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=control",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=passthrough",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=counters",
      "+test=counter_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/operand_store_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "bank_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/operand_store/config.mk",
    "sdc": [
      "constraints/operand_store.func.sdc"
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
