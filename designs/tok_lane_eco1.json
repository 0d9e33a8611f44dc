{
  "top": "tok_lane",
  "files": [
    "build/eco/src/rtl/tok_clock_gate.sv",
    "build/eco/src/rtl/tok_end_queue.sv",
    "build/eco/src/rtl/tok_field.sv",
    "build/eco/src/rtl/tok_in_fifo.sv",
    "build/eco/src/rtl/tok_in_skid.sv",
    "build/eco/src/rtl/tok_lane.sv",
    "build/eco/src/rtl/tok_lane_parse.sv",
    "build/eco/src/rtl/tok_lane_regs.sv",
    "build/eco/src/rtl/tok_match.sv",
    "build/eco/src/rtl/tok_match_entry.sv",
    "build/eco/src/rtl/tok_off_fifo.sv",
    "build/eco/src/rtl/tok_pack.sv",
    "build/eco/src/rtl/tok_ram_128x64.sv",
    "build/eco/src/rtl/tok_ram_64x64.sv",
    "build/eco/src/rtl/tok_ring_node.sv",
    "build/eco/src/rtl/tok_select.sv",
    "build/eco/src/rtl/tok_serializer.sv",
    "build/eco/src/rtl/tok_sync.sv",
    "build/eco/src/rtl/tok_val_fifo.sv"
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
      "build/eco/src/tb/tok_tb_common.sv",
      "build/eco/src/tb/tok_tb_read_bits.sv",
      "build/eco/src/tb/tb_lane.sv",
      "build/eco/src/tb/tb_lane_checked.sv"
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
      "+test=null_runs",
      "+test=last_error +case=commit +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tok_model.py",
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
