{
  "top": "bank_partition",
  "files": [
    "rtl/operand_store_pkg.sv",
    "rtl/bank_partition.sv",
    "rtl/partition_queue.sv",
    "rtl/bank_arbiter.sv",
    "rtl/write_crossbar.sv",
    "rtl/read_crossbar.sv",
    "rtl/output_fifo.sv",
    "rtl/bank_sram.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "operand_store_tb",
    "files": [
      "rtl/address_stage.sv",
      "rtl/control_port_cfg.sv",
      "rtl/control_port_core.sv",
      "rtl/descriptor_sram.sv",
      "rtl/descriptor_stage.sv",
      "rtl/flow_control.sv",
      "rtl/gated_register.sv",
      "rtl/lane_address.sv",
      "rtl/models/TIEHIx1_ASAP7_75t_R.sv",
      "rtl/models/TIELOx1_ASAP7_75t_R.sv",
      "rtl/operand_store.sv",
      "rtl/pass_through.sv",
      "rtl/request_input.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/response_merge.sv",
      "rtl/revision_bit.sv",
      "rtl/revision_field.sv",
      "rtl/sync_cell.sv",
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
      "+test=random +seed=3"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/plan.rst",
  "model": "model/operand_store_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank_partition/config.mk",
    "sdc": [
      "constraints/bank_partition.func.sdc"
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
