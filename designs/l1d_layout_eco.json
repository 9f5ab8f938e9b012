{
  "generated": "written by scripts/design_json.py (make design-json) from rtl/ and tb/ as patched by make into build/eco_e12/src (make eco12-src); edit the generator, not this file",
  "top": "l1d",
  "files": [
    "build/eco_e12/src/rtl/l1d_pkg.sv",
    "build/eco_e12/src/rtl/l1d.sv",
    "build/eco_e12/src/rtl/l1d_bank.sv",
    "build/eco_e12/src/rtl/l1d_bank_control.sv",
    "build/eco_e12/src/rtl/l1d_bank_data.sv",
    "build/eco_e12/src/rtl/l1d_bank_event.sv",
    "build/eco_e12/src/rtl/l1d_bank_issue.sv",
    "build/eco_e12/src/rtl/l1d_bank_lookup.sv",
    "build/eco_e12/src/rtl/l1d_bank_merge.sv",
    "build/eco_e12/src/rtl/l1d_bank_pipe.sv",
    "build/eco_e12/src/rtl/l1d_bank_queue.sv",
    "build/eco_e12/src/rtl/l1d_bank_response.sv",
    "build/eco_e12/src/rtl/l1d_bank_state.sv",
    "build/eco_e12/src/rtl/l1d_bank_sweep.sv",
    "build/eco_e12/src/rtl/l1d_bank_tags.sv",
    "build/eco_e12/src/rtl/l1d_clock_gate.sv",
    "build/eco_e12/src/rtl/l1d_clock_mux.sv",
    "build/eco_e12/src/rtl/l1d_context.sv",
    "build/eco_e12/src/rtl/l1d_control.sv",
    "build/eco_e12/src/rtl/l1d_data_ram.sv",
    "build/eco_e12/src/rtl/l1d_event_fifo.sv",
    "build/eco_e12/src/rtl/l1d_fill_buffer.sv",
    "build/eco_e12/src/rtl/l1d_fill_ram.sv",
    "build/eco_e12/src/rtl/l1d_l2_if.sv",
    "build/eco_e12/src/rtl/l1d_miss_table.sv",
    "build/eco_e12/src/rtl/l1d_port_in.sv",
    "build/eco_e12/src/rtl/l1d_request_xbar.sv",
    "build/eco_e12/src/rtl/l1d_reset.sv",
    "build/eco_e12/src/rtl/l1d_response_xbar.sv",
    "build/eco_e12/src/rtl/l1d_store_buffer.sv",
    "build/eco_e12/src/rtl/l1d_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/eco_e12/src/rtl/models/ICGx1_ASAP7_75t_R.v",
      "build/eco_e12/src/rtl/models/fakeram_256x64.v",
      "build/eco_e12/src/rtl/models/fakeram_32x46.v",
      "build/eco_e12/src/rtl/models/fakeregfile_64x64.v",
      "build/eco_e12/src/tb/l1d_tb_pkg.sv",
      "build/eco_e12/src/tb/l1d_tb_scoreboard_pkg.sv",
      "build/eco_e12/src/tb/l1d_tb_env_pkg.sv",
      "build/eco_e12/src/tb/l1d_tb_l2_if.sv",
      "build/eco_e12/src/tb/l1d_tb_l2_model.sv",
      "build/eco_e12/src/tb/l1d_tb_latency_monitor.sv",
      "build/eco_e12/src/tb/l1d_tb_port_driver.sv",
      "build/eco_e12/src/tb/l1d_tb_port_if.sv",
      "build/eco_e12/src/tb/l1d_tb_reset_checker.sv",
      "build/eco_e12/src/tb/l1d_tb_response_monitor.sv",
      "build/eco_e12/src/tb/l1d_tb_runs.sv",
      "build/eco_e12/src/tb/l1d_tb_watchdog.sv",
      "build/eco_e12/src/tb/l1d_tb.sv"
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
    "defines": [
      "L1D_TB_NETLIST"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_64x64",
    "l1d_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d/config.mk",
    "sdc": [
      "constraints/l1d.func.sdc"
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
