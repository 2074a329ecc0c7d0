{
  "top": "forestay_fec",
  "files": [
    "rtl/slot_table_pkg.sv",
    "rtl/ring/ring_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_1p_64x256.sv",
    "rtl/common/ram_1r1w_128x64.sv",
    "rtl/common/ram_1r1w_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/ring/apply_link.sv",
    "rtl/ring/ring_frame.sv",
    "rtl/ring/ring_node.sv",
    "rtl/ring/ring_node_top.sv",
    "rtl/ring/status_link.sv",
    "rtl/proc/check_mem.sv",
    "rtl/proc/cyclic_shifter.sv",
    "rtl/proc/lane.sv",
    "rtl/proc/post_mem.sv",
    "rtl/proc/slot_seq.sv",
    "rtl/proc/state_packer.sv",
    "rtl/proc/v2c_fifo.sv",
    "rtl/proc/window_proc.sv",
    "rtl/top/dec_output.sv",
    "rtl/top/forestay_fec.sv",
    "rtl/top/llr_capture.sv",
    "rtl/top/llr_input.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/step_seq.sv",
    "rtl/top/table_time.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "forestay_fec_tb",
    "files": [
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/ICGx1_ASAP7_75t_R.sv",
      "rtl/macros/AO22x1_ASAP7_75t_L.sv",
      "rtl/macros/INVx1_ASAP7_75t_L.sv",
      "tb/forestay_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=backpressure",
      "+test=stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=config",
      "+test=flush",
      "+test=ring +gain=12",
      "+test=workload",
      "+test=reset_flush",
      "+test=first_apply +power_up=ring_first +verilator+rand+reset+2",
      "+test=power_up +power_up=core_first +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FEC_UNSAT_SEEN"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "window_proc"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/forestay_fec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FEC_UNSAT_SEEN"
  ]
}
