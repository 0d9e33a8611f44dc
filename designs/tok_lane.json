{
  "top": "tok_lane",
  "files": [
    "rtl/tok_clock_gate.sv",
    "rtl/tok_end_queue.sv",
    "rtl/tok_field.sv",
    "rtl/tok_in_fifo.sv",
    "rtl/tok_in_skid.sv",
    "rtl/tok_lane.sv",
    "rtl/tok_lane_parse.sv",
    "rtl/tok_lane_regs.sv",
    "rtl/tok_match.sv",
    "rtl/tok_match_entry.sv",
    "rtl/tok_off_fifo.sv",
    "rtl/tok_pack.sv",
    "rtl/tok_ram_128x64.sv",
    "rtl/tok_ram_64x64.sv",
    "rtl/tok_ring_node.sv",
    "rtl/tok_select.sv",
    "rtl/tok_serializer.sv",
    "rtl/tok_sync.sv",
    "rtl/tok_val_fifo.sv"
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
    "top": "tb_lane_checked",
    "files": [
      "tb/tok_tb_common.sv",
      "tb/tok_tb_read_bits.sv",
      "tb/tb_lane.sv",
      "tb/tb_lane_checked.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=delims",
      "+test=commit",
      "+test=stalls +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_handshake",
      "+test=reset_random +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=aging",
      "+test=counters",
      "+test=null_runs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tok_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/tok_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
