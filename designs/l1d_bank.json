{
  "generated": "written by scripts/design_json.py (make design-json) from rtl/ and tb/; edit the generator, not this file",
  "top": "l1d_bank",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_bank.sv",
    "rtl/l1d_bank_control.sv",
    "rtl/l1d_bank_data.sv",
    "rtl/l1d_bank_event.sv",
    "rtl/l1d_bank_issue.sv",
    "rtl/l1d_bank_lookup.sv",
    "rtl/l1d_bank_merge.sv",
    "rtl/l1d_bank_pipe.sv",
    "rtl/l1d_bank_queue.sv",
    "rtl/l1d_bank_response.sv",
    "rtl/l1d_bank_state.sv",
    "rtl/l1d_bank_sweep.sv",
    "rtl/l1d_bank_tags.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_data_ram.sv",
    "rtl/l1d_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/l1d.sv",
      "rtl/l1d_clock_mux.sv",
      "rtl/l1d_context.sv",
      "rtl/l1d_control.sv",
      "rtl/l1d_event_fifo.sv",
      "rtl/l1d_fill_buffer.sv",
      "rtl/l1d_fill_ram.sv",
      "rtl/l1d_l2_if.sv",
      "rtl/l1d_miss_table.sv",
      "rtl/l1d_port_in.sv",
      "rtl/l1d_request_xbar.sv",
      "rtl/l1d_reset.sv",
      "rtl/l1d_response_xbar.sv",
      "rtl/l1d_store_buffer.sv",
      "rtl/models/ICGx1_ASAP7_75t_R.v",
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeram_32x46.v",
      "rtl/models/fakeregfile_64x64.v",
      "tb/l1d_tb_pkg.sv",
      "tb/l1d_tb_scoreboard_pkg.sv",
      "tb/l1d_tb_env_pkg.sv",
      "tb/l1d_tb_l2_if.sv",
      "tb/l1d_tb_l2_model.sv",
      "tb/l1d_tb_latency_monitor.sv",
      "tb/l1d_tb_port_driver.sv",
      "tb/l1d_tb_port_if.sv",
      "tb/l1d_tb_reset_checker.sv",
      "tb/l1d_tb_response_monitor.sv",
      "tb/l1d_tb_runs.sv",
      "tb/l1d_tb_watchdog.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=misses",
      "+test=stores",
      "+test=recycle",
      "+test=control",
      "+test=errors",
      "+test=reset",
      "+test=review",
      "+test=random",
      "+test=state",
      "+test=parity +fakeram_32x46_upset_mask=7ffffffff +fakeram_32x46_upset_match=35a6c91e7 +fakeram_32x46_upset_bit=0"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_bank/config.mk",
    "sdc": [
      "constraints/l1d_bank.func.sdc"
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
