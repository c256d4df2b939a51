{
  "top": "fsync",
  "files": [
    "rtl/fsync_sync.sv",
    "rtl/fsync_reset_sync.sv",
    "rtl/fsync_clock_gate.sv",
    "rtl/fsync_sram.sv",
    "rtl/fsync_command_link.sv",
    "rtl/fsync_status_link.sv",
    "rtl/fsync_event_link.sv",
    "rtl/fsync_regs.sv",
    "rtl/fsync_control.sv",
    "rtl/fsync_capture.sv",
    "rtl/fsync_sweep.sv",
    "rtl/fsync_window.sv",
    "rtl/fsync_check_array.sv",
    "rtl/fsync_score.sv",
    "rtl/fsync_confirm_sequence.sv",
    "rtl/fsync_confirm_term.sv",
    "rtl/fsync_confirm_request.sv",
    "rtl/fsync_confirm_gather.sv",
    "rtl/fsync_confirm_lane.sv",
    "rtl/fsync_confirm_scatter.sv",
    "rtl/fsync_confirm_message.sv",
    "rtl/fsync_confirm_edge.sv",
    "rtl/fsync_confirm.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb_pkg.sv",
      "tb/fsync_tb_decoder.sv",
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_pass",
      "+test=last_pass",
      "+test=gaps",
      "+test=retry",
      "+test=iterations",
      "+test=full_scale",
      "+test=scores",
      "+test=edge",
      "+test=decfail",
      "+test=resets",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fsync_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
