{
  "top": "tok_array",
  "files": [
    "build/eco3/src/rtl/tok_array.sv",
    "build/eco3/src/rtl/tok_clock_gate.sv",
    "build/eco3/src/rtl/tok_end_queue.sv",
    "build/eco3/src/rtl/tok_field.sv",
    "build/eco3/src/rtl/tok_in_fifo.sv",
    "build/eco3/src/rtl/tok_in_skid.sv",
    "build/eco3/src/rtl/tok_in_stage.sv",
    "build/eco3/src/rtl/tok_lane.sv",
    "build/eco3/src/rtl/tok_lane_parse.sv",
    "build/eco3/src/rtl/tok_lane_regs.sv",
    "build/eco3/src/rtl/tok_match.sv",
    "build/eco3/src/rtl/tok_match_entry.sv",
    "build/eco3/src/rtl/tok_off_fifo.sv",
    "build/eco3/src/rtl/tok_off_merge.sv",
    "build/eco3/src/rtl/tok_out_slice.sv",
    "build/eco3/src/rtl/tok_pack.sv",
    "build/eco3/src/rtl/tok_ram_128x64.sv",
    "build/eco3/src/rtl/tok_ram_64x64.sv",
    "build/eco3/src/rtl/tok_reset_stage.sv",
    "build/eco3/src/rtl/tok_ring_node.sv",
    "build/eco3/src/rtl/tok_select.sv",
    "build/eco3/src/rtl/tok_serializer.sv",
    "build/eco3/src/rtl/tok_sync.sv",
    "build/eco3/src/rtl/tok_top_regs.sv",
    "build/eco3/src/rtl/tok_val_fifo.sv",
    "build/eco3/src/rtl/tok_val_merge.sv"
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
      "build/eco3/src/tb/tok_tb_common.sv",
      "build/eco3/src/tb/tok_tb_read_bits.sv",
      "build/eco3/src/tb/tb_array.sv",
      "build/eco3/src/tb/tb_array_checked.sv"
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
      "+test=last_error_fill +case=resets +seed=12",
      "+test=last_error_resets +case=resets +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=kept_bytes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/tok_model.py",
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
