{
  "top": "are_lane",
  "files": [
    "rtl/are_clock_gate.sv",
    "rtl/are_sram_2p_128x64.sv",
    "rtl/are_fp32_add.sv",
    "rtl/are_tree_node.sv",
    "rtl/are_node_queue.sv",
    "rtl/are_lane_ingress.sv",
    "rtl/are_lane_reader.sv",
    "rtl/are_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "are_tb",
    "files": [
      "rtl/are_bf16_round.sv",
      "rtl/are_stage.sv",
      "rtl/are_combine.sv",
      "rtl/are_sync.sv",
      "rtl/are_reset_control.sv",
      "rtl/are_register_port.sv",
      "rtl/are_register_block.sv",
      "rtl/are_stream_table.sv",
      "rtl/are_round_control.sv",
      "rtl/are_stream_port.sv",
      "rtl/are_mcast_port.sv",
      "rtl/are_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=errors",
      "+test=float",
      "+test=enables",
      "+test=mcast",
      "+test=smallest",
      "+test=registers",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_transfer"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/are_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/are_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
