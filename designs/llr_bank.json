{
  "top": "llr_bank",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/bank_ingress.v",
    "rtl/bank_config.v",
    "rtl/bank_emit_control.v",
    "rtl/bank_lane.v",
    "rtl/bank_histogram.v",
    "rtl/llr_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "charr_llr_tb",
    "files": [
      "rtl/reset_sync.v",
      "rtl/port_reset_sync.v",
      "rtl/channel_skid.v",
      "rtl/crossbar_arbiter.v",
      "rtl/crossbar_gap.v",
      "rtl/command_broadcast.v",
      "rtl/slot_sequencer.v",
      "rtl/reg_file.v",
      "rtl/llr_gather.v",
      "rtl/llr_out_buffer.v",
      "rtl/hist_reduce.v",
      "rtl/valley_finder.v",
      "rtl/proposal_table.v",
      "rtl/charr_llr.v",
      "tb/charr_llr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=overlap",
      "+test=stall",
      "+test=late_ready",
      "+test=commands",
      "+test=reset",
      "+test=config",
      "+test=collide",
      "+test=valley",
      "+test=dies",
      "+test=drop_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/llr_bank/config.mk",
    "sdc": [
      "constraints/llr_bank.func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/charr_llr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
