{
  "top": "tok_array",
  "files": [
    "rtl/tok_array.sv",
    "rtl/tok_clock_gate.sv",
    "rtl/tok_end_queue.sv",
    "rtl/tok_field.sv",
    "rtl/tok_in_fifo.sv",
    "rtl/tok_in_skid.sv",
    "rtl/tok_in_stage.sv",
    "rtl/tok_lane.sv",
    "rtl/tok_lane_parse.sv",
    "rtl/tok_lane_regs.sv",
    "rtl/tok_match.sv",
    "rtl/tok_match_entry.sv",
    "rtl/tok_off_fifo.sv",
    "rtl/tok_off_merge.sv",
    "rtl/tok_out_slice.sv",
    "rtl/tok_pack.sv",
    "rtl/tok_ram_128x64.sv",
    "rtl/tok_ram_64x64.sv",
    "rtl/tok_reset_stage.sv",
    "rtl/tok_ring_node.sv",
    "rtl/tok_select.sv",
    "rtl/tok_serializer.sv",
    "rtl/tok_sync.sv",
    "rtl/tok_top_regs.sv",
    "rtl/tok_val_fifo.sv",
    "rtl/tok_val_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_array_checked",
    "files": [
      "tb/tok_tb_common.sv",
      "tb/tok_tb_read_bits.sv",
      "tb/tb_array.sv",
      "tb/tb_array_checked.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=7",
      "+test=ring",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=starvation",
      "+test=delims +seed=9",
      "+test=pressure +seed=10",
      "+test=spill",
      "+test=kept_bytes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tok_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "tok_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tok_array.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
